yosys -import

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries [list \
  $lib_dir/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
  $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib]
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}

# READ
read_slang -G NPAIR=$::env(NPAIR) --top sova_acs_array {*}$::env(RTL)

# SYNTHESIS
synth -flatten -top sova_acs_array
opt_clean -purge

# MAPPING
set liberty_arguments {}
foreach library $libraries {
  lappend liberty_arguments -liberty $library
}
set dont_use_arguments {}
foreach pattern $dont_use {
  lappend dont_use_arguments -dont_use $pattern
}
dfflibmap {*}$liberty_arguments {*}$dont_use_arguments
abc -D 1250 {*}$liberty_arguments {*}$dont_use_arguments
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L

# REPORTS
tee -o report.txt stat {*}$liberty_arguments
write_verilog -noattr netlist.v
