# Packer that writes the held word for every valid entry, of its own word too
s/assign write = held & (held_last | (entry_valid & !same_word));/assign write = held \& (held_last | (entry_valid \& 1'b1));/
