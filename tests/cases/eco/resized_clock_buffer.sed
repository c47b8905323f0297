# Shrink the first clock tree buffer
0,/\(- clkbuf_[^ ]* \)sg13g2_buf_[0-9]*/s//\1sg13g2_buf_1/
