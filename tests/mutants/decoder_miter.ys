# design and mutant decoder, each flattened on its own
read_liberty -lib sg13g2_stdcell.lib
read_slang --top gold -DVIEW=gold design/bfe_packet_decoder.sv design/bfe_clock_gate.sv decoder_view.sv
flatten gold
read_slang --top gate -DVIEW=gate mutant/bfe_packet_decoder.sv design/bfe_clock_gate.sv decoder_view.sv
flatten gate

# The shadow registers and clock gates are cut, their inputs compared and their outputs shared, which
# leaves core_clk the only clock. Both sides start from zeros.
expose -evert-dff gold/w:u_packet_decoder.shadow_* gate/w:u_packet_decoder.shadow_*
expose -evert gold/t:sg13g2_slgcp_1 gate/t:sg13g2_slgcp_1
memory_map gold gate
opt_clean gold gate
setundef -zero -init gold gate

# miter
miter -equiv -flatten gold gate miter
hierarchy -top miter
async2sync
dffunmap
opt -fast -nosdff -nodffe
techmap
opt -fast -nosdff -nodffe
abc -g AND
opt_clean
write_aiger -zinit miter.aig
