# Resize every single-strength inverter, far over the limit on touched cells
/^COMPONENTS/,/^END COMPONENTS/s/ sg13g2_inv_1 / sg13g2_inv_2 /
