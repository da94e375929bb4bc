# Planted faults

We check our checks by planting one fault at a time in a copy of the design and making sure the check named for it fails. `table.tsv` lists the faults. Each row gives a file, a line number and that line's text, an operator from the fixed list in `flow/mutate.py`, and the make target that must catch the fault. `make mutation` runs every row and fails if a live row is not caught, if fewer than three rows are caught, or if none of the caught rows is in the constraints or the flow settings.

Rows are drawn by the script, never picked by hand:

    flow/mutate.py draw --count 2 --seed 4 --sources 'rtl/bins/*.sv' 'rtl/fft/*.sv'

The draw is reproducible from the table as it stands, the seed and the source patterns, and the comment column records the last two. A draw only adds rows. The table is committed before the rows are run.

## Operators

| Operator | Applies to | Fault |
|---|---|---|
| swap_add_sub | RTL | first binary + becomes - or the reverse |
| invert_comparison | RTL | ==, !=, <, > or >= replaced by its negation (<= is skipped because it is also the nonblocking assignment) |
| constant_by_one | RTL | first number on the line moved by one, staying inside its width |
| swap_concatenation | RTL | first two members of a concatenation exchanged |
| swap_logical | RTL | && becomes \|\| or the reverse |
| invert_condition | RTL | condition of an if negated |
| drop_reset | RTL reset branch | the register's reset assignment removed |
| io_type | LPF | LVDS to LVCMOS25, LVCMOS25 to LVCMOS33, LVCMOS33 to LVCMOS25 |
| frequency | LPF | a FREQUENCY halved, which would hide a timing miss |
| locate_site | LPF | the ball number of a LOCATE site raised by one |
| speed_grade | Makefile DEVICE | nextpnr speed grade lowered by one |
| device | Makefile DEVICE | --85k becomes --45k |

Comments and declarations are never drawn. By default lines come from the units that have their own testbench or the register test, because those checks run in about a minute each:

| Files | Check |
|---|---|
| rtl/bins | tb-unit-bins |
| rtl/fft | tb-unit-ifft |
| rtl/ctrl, rtl/eth | tb-top-regs |
| other RTL (only with --sources) | tb-top-ci |
| constraints/comb_top.lpf | pinplan |
| Makefile (DEVICE line) | pack |

## Running

Each row gets its own copy of the checkout under `build/mutation/row<N>`, made from the files git lists (tracked, plus untracked ones that are not ignored). Before any row, every check named in the table is run on an unchanged copy, because a catch means nothing if the check already fails. An RTL row is then elaborated with Verilator (comb_top at P=2). If that fails the row is reported as "does not build". A row whose text is no longer in its file (it is looked up at its line number first, then anywhere in the file if it occurs once) is reported as "line gone". Neither fails the run, and both rows stay in the table. A check that runs past the time limit (`MUTATION_TIMEOUT`, 1200 s) counts as caught, since the baseline has shown that it finishes on the unchanged design.

Results go to `build/mutation/results.tsv`. `flow/mutate.py run --record` also writes each row's status back into the table, which is how a retired row gets its status before it is committed.

## Equivalent faults

A fault that cannot change behaviour is marked `equivalent` in the status column, and the comment column must say why. The script refuses a table with an equivalent row that has no reason. Such a row stays listed and is not run, and a new row is drawn in its place.
