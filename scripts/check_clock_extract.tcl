# routed wires of the release layout, extracted as sign-off extracts them: by OpenROAD's extractor from the
# DEF, with the kit's resistance for each via cut from the technology LEF. The layout database carries the
# layout stages' via resistances, a tenth of the kit's or less, and the layout tool's extractor gives the
# trunks' wide wires less resistance. With both, this check read 0.408 ns on echo_clk in the release 1.4
# layout, where sign-off read 0.518 ns at the far branches of its root; with neither it reads 0.522 ns there.
source flow/cut_resistance.tcl
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEF) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(CLOCK_DEF)
dict for {name ohms} [kit_cut_resistance] {
  [[ord::get_db_tech] findLayer $name] setResistance $ohms
}
extract_parasitics -ext_model_file $::env(CLOCK_RC_RULES)
write_spef $::env(CLOCK_SPEF)
