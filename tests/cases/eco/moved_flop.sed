# Move the first scan flip-flop
0,/\( sg13g2_sdfrbpq_[12] .*+ PLACED ( \)\([0-9]*\) /s//\1\29 /
