# Macro connections

# Give both copies of each macro position the same stored word and probe their pins
foreach position $argv {
    yosys connect -set u_original.u_sram_$position.u_macro.stored_word word_$position
    yosys connect -set u_mutant.u_sram_$position.u_macro.stored_word word_$position
    yosys connect -set original_access_$position u_original.u_sram_$position.u_macro.access
    yosys connect -set mutant_access_$position u_mutant.u_sram_$position.u_macro.access
}
