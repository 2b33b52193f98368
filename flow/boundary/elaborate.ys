read_slang -D SYNTHESIS {FILES} -v {DATDIR}/ecp5/cells_bb.v --top {TOP}
hierarchy -top {TOP}
proc
setattr -mod -set keep_hierarchy 1 psx_sram_1r1w* psx_regfile_1r1w* psx_clkgate*
flatten
opt_clean
write_json {JSON}
