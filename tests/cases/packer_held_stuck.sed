# Packer that keeps held at 1 after a round's last write
/end else if (held_last) begin/,/end/s/held      <= 1'b0;/held      <= 1'b1;/
