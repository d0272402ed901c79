# Packer whose write strobe is high in every cycle that a word is held
s/assign write = held & (held_last | (entry_valid & !same_word));/assign write = held \& (1'b1);/
