# The first two read-data pins of the vertical notch edge trade names
s/dec_rdata\[0\]$/dec_rdata[swapped]/
s/dec_rdata\[1\]$/dec_rdata[0]/
s/dec_rdata\[swapped\]$/dec_rdata[1]/
