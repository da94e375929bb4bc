# Synthesis of one module for the LFE5U-85F
yosys -import

set stage $::env(STAGE)
set top $::env(TOP)

read_slang -v [exec yosys-config --datdir]/ecp5/cells_bb.v -f $stage/sources.f
hierarchy -check -top $top
yosys proc

# Flops whose variable carries local_copy are kept, so that opt_merge leaves
# one per instance instead of sharing one between engines across the die.
setattr -set keep 1 a:local_copy %ci1:+\$dff,\$adff\[Q\] t:\$dff t:\$adff %u %i

synth_ecp5 -top $top -nowidelut -json $stage/$top.json
tee -o $stage/stat.txt stat
