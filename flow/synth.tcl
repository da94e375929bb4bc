# Synthesis of one module for the LFE5U-85F
yosys -import

set stage $::env(STAGE)
set top $::env(TOP)

read_slang -v [exec yosys-config --datdir]/ecp5/cells_bb.v -f $stage/sources.f
hierarchy -check -top $top
synth_ecp5 -top $top -nowidelut -json $stage/$top.json
tee -o $stage/stat.txt stat
