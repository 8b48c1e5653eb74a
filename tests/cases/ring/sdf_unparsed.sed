# expect: unparsed INTERCONNECT line
0,/INTERCONNECT/s/(\([0-9]*\):/(about \1:/
