# ============================================================================
# reset_mutant.tcl
# Equivalence proof of a lost direction-search reset
# ============================================================================

# The mutant drops the core reset of the square_valid pipeline flags in
# dir_search. Both versions are driven by the real core_reset, so the proof
# covers every reset pulse that reaches rst from rst_n. square_valid is left
# unpaired, so that no step of the induction assumes it equal.

set work      $::env(PROOF_DIR)
set test_mode $::env(PROOF_TEST_MODE)

# designs
yosys read_slang rtl/amasya_pkg.sv rtl/clock_gate.sv rtl/sync_2ff.sv rtl/reset_sync.sv rtl/core_reset.sv \
  rtl/dir_search.sv $work/dir_search_mutant.sv tb/models/ICGx1_ASAP7_75t_R.v \
  --top core_reset --top dir_search --top dir_search_mutant
yosys read_verilog -formal -DTEST_MODE=$test_mode sim/proof/reset_mutant_tops.v
yosys proc
yosys flatten gold_top gate_top
yosys opt_clean

# memories, latches and both clock edges on the formal clock
yosys memory -nomap
yosys memory_map
yosys opt -fast
yosys clk2fflogic
yosys setundef -zero -init
yosys opt -fast
yosys design -save prepared

# Pairs by name, proved by induction over 16 steps of the formal clock. The
# induction shows only that the pairs stay equal once they have been equal
# for 16 steps, so the bounded check below covers the first 16 steps from
# the all-zero start.
set blacklist [open $work/blacklist.txt w]
foreach name {u_dir_search.square_valid u_dir_search.square_valid\[0\]} {
  puts $blacklist $name
  puts $blacklist "\\$name"
}
close $blacklist
yosys equiv_make -blacklist $work/blacklist.txt gold_top gate_top equiv
yosys hierarchy -top equiv
yosys opt_clean
yosys equiv_simple -seq 8
yosys equiv_induct -seq 16
yosys equiv_status -assert

# first 16 steps from the all-zero start
yosys design -load prepared
yosys equiv_make -make_assert -blacklist $work/blacklist.txt gold_top gate_top base
yosys hierarchy -top base
yosys opt_clean
yosys memory_map
yosys opt -fast
yosys techmap
yosys opt -fast
yosys dffunmap
yosys aigmap
yosys opt_clean
yosys write_aiger -zinit $work/base.aig
set bounded [exec yosys-abc -c "read_aiger $work/base.aig; orpos; bmc3 -F 16"]
puts $bounded
if {![string match "*No output asserted in 16 frames*" $bounded]} {
  error "bounded check from the all-zero start failed"
}
