# Abstract with the decoder's read enable named dec_read_enable, which no other view has
/^  PIN dec_ren$/,/^  END dec_ren$/s/dec_ren$/dec_read_enable/
