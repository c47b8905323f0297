# Narrow the first Metal5 strap of the power grid
/^SPECIALNETS/,/^END SPECIALNETS/{
0,/ROUTED Metal5 2200 /s//ROUTED Metal5 2000 /
}
