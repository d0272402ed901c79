# The first spare of the listing given as another kind, which the spare report must find in the layout
0,/^spare_/s/^\(spare_[^ ]*\) [^ ]*/\1 NAND2x1_ASAP7_75t_R/
