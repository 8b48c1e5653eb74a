# expect: is lossless and lost
s/ | rx_silence_reset\[plane\])/)/
