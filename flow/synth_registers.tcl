# ============================================================================
# synth_registers.tcl
# RTL registers kept one for one as flip-flops
# ============================================================================

# Registers with the same next state are kept apart. Synthesis would merge
# them under the name of one, which undoes the copies that are placed next
# to their own loads and leaves the other names without a flip-flop, so the
# netlist could not be matched to the RTL by name. Only flip-flops that are
# read once the logic is mapped to gates are kept, because a kept flip-flop
# is never removed later.
flatten
opt_expr -keepdc
opt_clean
wreduce -keepdc
opt_clean

# Unpacked arrays written one element at a time come out of the reader as
# memories. They are mapped to flip-flops here, word by word, because the
# memory passes of synthesis would first join the words into one wide word
# and number the flip-flops after that.
memory_collect
memory_map

# flip-flops one bit each
simplemap t:\$dff t:\$dffe t:\$adff t:\$adffe t:\$aldff t:\$aldffe \
          t:\$sdff t:\$sdffe t:\$sdffce t:\$dffsr t:\$dffsre
opt_clean

# flip-flops still read after a trial mapping to gates
set live_registers $::env(OBJECTS_DIR)/live_registers.txt
design -save registers
techmap
opt_clean
select -write $live_registers t:\$_*DFF*
design -load registers

select -read $live_registers
setattr -set keep 1
select -clear
