# the blender as wired in bfe, and with seam_wr_addr free while seam_wr_en is 0
read_liberty -lib RM_IHPSG13_1P_256x64_c2_bm_bist.lib
read_liberty -lib RM_IHPSG13_1P_64x64_c2_bm_bist.lib
read_slang --top gold -DVIEW=gold -DSEAM_ADDRESS=seam_wr_addr design/bfe_sram_1p.sv design/bfe_clock_gate.sv clock_gate_model.sv design/bfe_blender.sv blender_view.sv
flatten gold
read_slang --top gate -DVIEW=gate -DSEAM_ADDRESS=(seam_wr_en?seam_wr_addr:seam_wr_other) design/bfe_sram_1p.sv design/bfe_clock_gate.sv clock_gate_model.sv design/bfe_blender.sv blender_view.sv
flatten gate

# macros are cut at their pins, inputs compared and outputs shared. The clock gates are modelled as
# their latch and AND, and the clocks become logic of one global step, so clk is an input like any other.
expose -evert gold/t:RM_* gate/t:RM_*
memory_map gold gate
opt_clean gold gate
setundef -zero -init gold gate

# miter
miter -equiv -flatten gold gate miter
hierarchy -top miter

# clk2fflogic would replace each clock gate's latch with a flop that has no start value. The gates of each
# copy would then start from values of their own, and no register pair could hold by induction, so the
# replacement is turned off and the latches keep their zero start value.
clk2fflogic -nopeepopt
dffunmap
opt -fast -nosdff -nodffe
techmap
opt -fast -nosdff -nodffe
abc -g AND
opt_clean
write_aiger -zinit miter.aig
