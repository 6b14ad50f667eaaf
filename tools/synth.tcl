set build $::env(BUILD_DIR)
set out $build/synth
source $build/tech/kit.tcl
set_thread_count $::env(THREADS)

# LIBRARIES
# The standard cells come first, since the first Liberty sets the units.
read_liberty $libs(slow)
read_lef $tech_lef
read_lef $cell_lef
read_lef {*}$macro_lefs

set channel [open $build/tech/dont_use_synthesis.txt]
set_dont_use [split [string trim [read $channel]]]
close $channel

set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# DESIGN
# Registers stay as written, with their own polarity, so that the register
# check of sign-off and equivalence can pair them with the RTL.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_rtl -top rxe {*}$::env(RTL_FILES)
link_design rxe
read_sdc -read_dir /opt/signoff $::env(SDC_FUNC)

# The clock gates come from their wrapper and stay, even where one is always
# enabled.
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]

# The revision code's ties and buffers are laid out by hand, so synthesis may
# neither merge the ties nor fold the constants into the read multiplexer.
set_dont_touch [get_cells -hierarchical u_cfg.u_revision.*]

# SYNTHESIS
synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

report_design_area
report_cell_usage -flat
report_checks -path_count 5

# NETLIST
write_netlist $out/rxe.v
write_register_record $out/registers.tsv
