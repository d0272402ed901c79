# Packer that never adds an entry to the word held
s/assign same_word = held & !held_last & (entry_address == address);/assign same_word = held \& 1'b0 \& (entry_address == address);/
