===================================================
m02: mutants and coverage from the main bench alone
===================================================

At a release, sign-off counts neither coverage nor mutants from an extra bench, so the
main bench (design.json's ``bench``, the eight runs of ``tb/itm_tb.sv``) has to reach
both bars by itself. The two-mapper bench (``tb/itm_linked_tb.sv``, ``+test=linked_pair``)
stays in ``signoff/itm.toml`` and keeps running in ``make ci``. We measured both draws
with the main bench alone and with both benches, answered every survivor of the two
draws, and added proofs for the ones that allowed it.

Measurements
============

All four runs are at commit 5dffe15. ``build/cfg/itm_main.toml`` is ``signoff/itm.toml``
cut before its ``[[extra_bench]]`` table, with nothing else changed::

    signoff run build/cfg/itm_main.toml --only coverage,mutants -j 6 --out build/signoff/main_default
    signoff run build/cfg/itm_main.toml --only coverage,mutants -j 6 --seed 2 --out build/signoff/main_seed2
    signoff run signoff/itm.toml --only coverage,mutants -j 6 --out build/signoff/both_default
    signoff run signoff/itm.toml --only coverage,mutants -j 6 --seed 2 --out build/signoff/both_seed2

============  =======  ==================  ================  =================  ===============
benches       draw     lines               branches          mutants, all       control logic
============  =======  ==================  ================  =================  ===============
main alone    default  99.7% (1213/1217)   98.4% (547/556)   28 of 30, pass     18 of 20, pass
main alone    seed 2   99.7% (1213/1217)   98.4% (547/556)   25 of 30, fail     17 of 20, pass
both          default  99.7% (1213/1217)   98.4% (547/556)   28 of 30, pass     18 of 20, pass
both          seed 2   99.7% (1213/1217)   98.4% (547/556)   25 of 30, fail     17 of 20, pass
============  =======  ==================  ================  =================  ===============

The bars are 90% of lines and branches, 26 of 30 mutants over all modules and 14 of 20
in control logic. The two-mapper bench covers no line or branch and catches no mutant that
the main bench leaves, in either draw, and sign-off says the same in its notes on the
real configuration (``lines: 99.7% by the design's own bench alone, which is what binds at
a release``). The default draw also had one mutant over all modules and two in control
logic replaced as proved equivalent by sign-off itself. The uncovered lines are the
gain clamps of ``itm_expansion.sv`` (lines 127 to 130).

Since nothing was missing, no case or run was added. ``tb/itm_tb.sv``, ``tests/cases/``
and design.json's bench are unchanged, with eight runs of twelve.

A release run cannot be narrowed to these checks::

    signoff run signoff/itm.toml --release --only coverage,mutants -j 6 --out build/signoff/release_try
    SIGNOFF ERROR: a release runs every check: drop --only

It exits with 2, so the release figures above come from the notes of the ordinary runs.

Survivors
=========

Twelve mutants survive the two draws. By the proofs and arguments below, none can be
caught by a test whose inputs keep to the interface specification. Four are proved to
change no output, and eight are answered by arguments, which are not proofs.

======  ===============  =================================================================  ==================
number  draw             place and change                                                   answer
======  ===============  =================================================================  ==================
7       default, all     ``itm_arith_pkg.sv:67``, leading-zero count of one PQ channel,     proof ``pq_input``
                         77 instead of 13 when its mantissa is exactly 1
24      default, all     ``itm_sram_256x32.sv:23``, curve RAM ``read_issued`` stuck at 1    argument A
100     default, ctrl    ``itm_luma_linebuf.sv:48``, bit 4 of the next column count         proofs
                         inverted                                                           ``linebuf_column``,
                                                                                            ``luma_stream``
109     default, ctrl    ``itm_curve_generator.sv:286``, ``!reciprocal_start`` stuck at 1   proof ``mean_start``
                         in ``mean_start``
8       seed 2, all      ``itm_highlight_mask.sv:150``, ``max_center`` bit 4 stuck at 0     proof
                         where the east column is missing                                   ``mask_max_east``
13      seed 2, all      ``itm_access_cdc.sv:115``, access request raised for LINK_GO too   argument C
15      seed 2, all      ``itm_luma_linebuf.sv:95``, ``write_bank`` without its reset       argument D
25      seed 2, all      ``itm_sram_256x32.sv:24``, ``read_issued`` set in every clock      argument A
29      seed 2, all      ``itm_sram_128x64_rf.sv:30``, bit 43 of the held histogram word    argument B
                         cleared in clocks without a read
95      seed 2, ctrl     ``itm_sram_256x32.sv:24``, ``read_issued`` after writes too        argument A
                         (``~write`` stuck at 1)
104     seed 2, ctrl     ``itm_sram_256x32.sv:24``, the same (``write`` stuck at 0)         argument A
107     seed 2, ctrl     ``itm_sram_128x64_rf.sv:27``, ``read_issued`` stuck at 1           argument B
======  ===============  =================================================================  ==================

The places and changes are sign-off's, from ``mutants/mutants.csv`` of each run. For
mutant 7 we read the change in ``mutants/mutated.v`` of the default run. It sits on the
last multiplexer of one channel's priority chain, which is reached only when mantissa
bits 13 to 1 are zero, and the stuck bit already holds 1 when bit 0 is zero. The count
therefore changes only for a mantissa of exactly 1.

Proofs
======

Each proof reads the frozen RTL with Yosys and SymbiYosys. For a change inside a module,
it reads a second copy with the change applied by a patch in ``tests/equiv/``, builds a
miter of the two, merges the logic that both copies share, and proves equal outputs from
a start of zeros, as sign-off's mutant runs start. For a condition that the change needs,
it binds assertions into the unchanged module instead. Inputs are free, so every input
sequence at the module's ports is covered. Where a register is cut to a free input, that
only adds behaviour. Each proof runs once more on a change that does show, and there it
must fail.

``make equiv-mutants`` and ``make equiv-mutants-fails`` at commit 41e3ffe gave:

===================  ========  ===============================================  =======  ==========  ======================================
proof                survivor  what it shows                                    engine   result, s   failing case, failed at
===================  ========  ===============================================  =======  ==========  ======================================
``mask_max_east``    8         mask and center outputs equal                    k-ind.   pass, 93    bit 4 forced to 1, step 17
``linebuf_column``   100       line buffer outputs and macro inputs equal       PDR      pass, 70    bit 4 of the increment alone, step 15
``luma_stream``      100       first valid luma pixel after power-up has sol    k-ind.   pass, 1     line without its start, step 5
``pq_input``         7         no PQ encoder input channel is ever exactly 1    k-ind.   pass, 3     block shifted 12 bits lower, step 5
``mean_start``       109       a pending mean never meets a reciprocal start    k-ind.   pass, 1     mean pending at reset, step 1
===================  ========  ===============================================  =======  ==========  ======================================

Mask right border (8). At the end of a line the east column is the center column again.
Its maximum is already in ``pair_max``, the maximum of the west and center columns, in
every clock, so clearing one bit of it never lowers the window maximum. The shared
coefficient product is cut, which keeps the divider out of the proof. Induction closes at 18
steps.

Line buffer column counter (100). With bit 4 inverted at every valid pixel, the count is
right at odd columns and off by 16 at even ones. Addresses are taken only at columns 13
and 15 of each word, and word slots use bits 3 to 0, so the macros see the same commands.
The macros become ports of the two copies, with their inputs compared and their read data
shared, which stays sound while the inputs agree. The proof assumes that the first valid
pixel after power-up starts a line, since the counter has no reset, and ``luma_stream``
proves that rule for ``itm_video_in`` and ``itm_video_timing`` as the design connects them.

PQ leading-zero count (7). The expansion's last stage normalizes the block on its largest
channel, so that channel is at least 8,192 unless all three are zero, and each row of the
color matrix keeps at least 187/16384 of the largest input. Every channel at the encoder
is then 0 or at least 93, never 1. The registers ahead of the expansion's last stage are
cut, so the claim rests on that stage and the matrix alone.

Mean division beside the reciprocal (109). The mutant drops ``!reciprocal_start`` from
``mean_start``, which matters only in a clock with a mean pending, the divider free and a
reciprocal starting. The checker in ``tests/equiv/mean_start_check.sv`` asserts that this
never happens, together with the divider schedule that makes it inductive. In a frame
without linked mode the sum runs in step with the zone scan and its reciprocal is done by
clock 202 of the 262, and the mean is pending for one clock after the scan. In linked mode
the sum starts only at LINK_GO, no earlier than the mean. The bin total and the rewrite
and start-up counters are cut.

Arguments
=========

These are written reasoning and were not proved.

A. Curve RAM read data (24, 25, 95, 104). The wrapper loads its read data one clock after
a read. Mutants 24 and 25 load it in every clock, and 95 and 104 after writes as well.
After every read all four load the same word as the original, so ``curve_word`` differs
only in clocks that follow no read two clocks earlier. Both users take the word exactly
two clocks after a read of their own. The expansion reads with ``curve_read``
(``pixel_valid`` delayed by 6), and its pixel leaves at ``vo_r``, ``vo_g`` and ``vo_b``
only with ``output_valid`` (``pixel_valid`` delayed by 23, cleared by the same reset
copy), the outputs being zero otherwise. A lookup always reads, because the curve RAM
masks the generator's write with ``curve_read``. The generator uses the word only in
build cycles 14 to 269, two clocks after its reads in cycles 12 to 267, and never writes
in BUILD, so each of those clocks follows a read too. This holds for every input
sequence. A proof would have to carry the expansion, matrix and encoder in two copies,
which the proofs above do not attempt.

B. Histogram read data (29, 107). Mutant 107 loads the register file's read data in every
clock, and 29 clears bit 43 (bit 11 of the count) of the held word in clocks without a
load, so both agree with the original after every read. Every user takes ``bin_word`` two
clocks after its own read. These are the histogram's add stage, which takes a forwarded
count instead when its read was skipped for a bin in flight, the generator's sum and build
through ``count``, and the linked access through ``access_read_data`` and
``access_word``. A pixel would see a stale word only if its read stage fell in a clock
where the generator holds the port. Within the specification that never happens. The
generator takes the port after ``in_frame_done``, when no line came one period after the
last ``vi_sol``, and gives it back two clocks after the next accepted ``vi_sof``, while
that frame's first pixel reaches the read stage four clocks after it. After a pixel reset
it holds the port for INIT's 256 clocks, inside the 1,024 clocks in which frames are
refused. A line that runs on past its period, which the specification excludes, would
show both mutants, with an output that the specification does not define.

C. Access request on LINK_GO (13). The mutant also raises ``access_request`` for a
LINK_GO request, as a read of the bin in HIST_INDEX. Outside LINK_WAIT the generator
answers at once with zero, which only rewrites ``response``. In LINK_WAIT, ``link_go``
moves the generator to WAIT in the same clock, so the extra read issues one clock later
with the sum's stale bin address. Its word is in ``count`` four clocks after ``link_go``,
one clock before the sum first adds ``count``, and the sum's own reads replace it. The extra
``access_done`` arrives while the acknowledge is already high, and its ``response`` is
never copied to HIST_OWN, because ``own_count`` takes the response only when a READ
request finishes and every READ request brings its own ``access_done`` first. The extra
request also reloads the generator's held bin, write flag and data, which every later
access loads again before use. Nothing that reaches an output changes, for any input
sequence.

D. Starting line bank (15). ``write_bank`` chooses which line macro takes the incoming
line. Without its reset, a pixel reset keeps its value and swaps the roles of the two
macros from then on. Every row that reaches an output was written in the same frame.
Output line 0 uses line 0 as middle and top, and output line y uses lines y-1 and y, all
written after the frame's ``vi_sof``, with every word written because W is a multiple of
16 and equal for all lines of a frame. The columns formed while line 0 streams in are
removed with ``window_first`` before the outputs. The swap therefore only renames the
macros. Data from before the reset would be read only for a line wider than line 0 of its
frame or for a W that is not a multiple of 16, both outside the specification.

Open
====

* The seed-2 draw stays at 25 of 30, one under the bar, because sign-off counts only its
  own proofs. Of its five survivors over all modules, one is proved here and four are
  answered by arguments. The default draw passes and is the one that CI runs.
* Arguments A to D are not proofs. B and D hold only for inputs within the interface
  specification.
* The proof for mutant 7 rests on our reading of the mutated netlist, and the one for
  mutant 100 on an assumption that a second proof discharges.
* While writing the ``mean_start`` invariants we found that a ``vi_sof`` in the last clock
  of the zone scan leaves the mean pending after the build is abandoned. The mean is then
  divided in IDLE from the frame's full sum and pixel count and reported in LAST_MEAN,
  although the interface specification reports LAST_MEAN only when the division had
  finished before that ``vi_sof``. No run has shown it, and the RTL is unchanged.

Final runs
==========

At commit 41e3ffe the real configuration, with the two-mapper bench, passes the function
checks, and ``make unit bench-fails`` passes. The bench's eight runs took 2.5 s together
in ``tests/run_bench.sh``::

    signoff run signoff/itm.toml --only lock,design,bench,coverage,mutants -j 6 --out build/signoff/h1_final
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  bench        12 of 12 items passed, 44 s
    PASS  coverage     3 of 3 items passed, 49 s
    PASS  mutants      2 of 2 items passed, 272 s
    figures: bench_latency_clocks=3942 bench_pixel_rate=0.9874
    SIGNOFF PARTIAL itm (not signed off): 5 passed; not run: gatesim, size, equiv, ...
