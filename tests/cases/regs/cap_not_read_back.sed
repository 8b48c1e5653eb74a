# expect: CLASS_CONFIG cap fields read back
s/class_cap\[4\*read_class +: 4\], 2'd0,/4'd0, 2'd0,/
