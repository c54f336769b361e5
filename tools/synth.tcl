# Synthesis of hamartia-fbc with gatesyn, at the slow corner
# usage: gatesyn tools/synth.tcl OUT_DIR TOP SDC RTL_FILES..

lassign $argv out_dir top sdc
set rtl_files [lrange $argv 3 end]
file mkdir $out_dir

set_thread_count 8

# libraries, slow corner
# LVT comes first and gives the units. The register files' Liberty is in ns, so it goes last.
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
    read_liberty [list \
        $nldm/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $nldm/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $nldm/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        $nldm/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
        $nldm/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz]
}
foreach macro {fakeregfile_64x64 fakeregfile_32x46 fakeregfile_128x64} {
    read_liberty $nldm/$macro.lib
}

# cells kept out of the netlist
# Every flop but the reset synchronizers' becomes a scan flop in layout, and the scan flops (SDFH) exist only
# as twins of DFFHQN, so the flops with a Q output are barred. The scan flops themselves are swapped in later.
set_dont_use {DFFHQx4_* DFFLQx4_* SDF* *x1p*_ASAP7* *xp*_ASAP7*}

# registers
# Registers keep their names and count, so the sign-off comparison with the RTL pairs them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_slang -top $top {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc

# Medium effort for the 680 ps grade. High effort gave a netlist 3% smaller and about 20 ps faster by the
# estimate, but the equivalence check of that time left it unproved after 11 minutes. A faster grade sets
# synth_effort in its settings (FBC_GRADE_SETTINGS).
# A grade may also ask for several draws (synth_tries), of which synthesis keeps the best by its estimate.
set synth_effort medium
set synth_tries 1
if {[info exists ::env(FBC_GRADE_SETTINGS)] && $::env(FBC_GRADE_SETTINGS) ne ""} {
    source $::env(FBC_GRADE_SETTINGS)
}
if {$synth_tries > 1} {
    synthesize -effort $synth_effort -tries $synth_tries -stages $out_dir/synth_stages
} else {
    synthesize -effort $synth_effort -stages $out_dir/synth_stages
}

# reports
report_results > $out_dir/synth_results.txt
report_cell_usage -flat > $out_dir/synth_cells.txt
report_checks -path_count 200 -group_path_count 200 -format end > $out_dir/synth_paths.txt
report_checks -path_count 20 > $out_dir/synth_worst.txt
report_estimate -path_count 50 > $out_dir/synth_estimate.txt

write_netlist $out_dir/synth.v
