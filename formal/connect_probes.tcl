# Probe connections

# Connect the probe wires of each named register of both copies
foreach register $argv {
    yosys connect -set original_$register u_original.$register
    yosys connect -set mutant_$register u_mutant.$register
}
