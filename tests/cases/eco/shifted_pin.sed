# Shift every signal pin by one database unit
/^PINS/,/^END PINS/s/+ PLACED ( \([0-9]*\) /+ PLACED ( \11 /
