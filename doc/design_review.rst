=============
Design review
=============

The plan of the block was reviewed before any design work, by reviewers who had only the
requirements and the plan and whose job was to break it with worked cases. A second round
on the revised plan found four more cases. A third round on the architecture changes
(input luma by tables, block floating point, 8-bit frame tags and generator phases,
commit and reload rules, linked mode, the line-period limit and refused frames) found
eight more, and checking the counter widths of that round against the RTL found one more. A
fourth round, on the frame-tag scrub and the LAST_MEAN rule of release 1.1, was held on
the changed specification and interface specification before the RTL change was
written, by a reviewer who had only those and the requirements, and found eleven cases.
Every fix below is written into the specification and the interface specification. In the
first two rounds the last column names the test or run that covers each case, and in the
third it names the section that carries the fix. Bench runs are those of the top-level
testbench (``test=...``), unit benches are those of each area
(``make -C tests/unit/<area>``), and sign-off checks are named as ``signoff`` names them.
A cover marked open has no result yet, with the reason. A planted fault named in a cover
is a patch under ``tests/faults/`` that undoes the fix in a copy of the project, and the
sign-off ``faults`` check requires the named run to fail on that copy.

First round
===========

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - The RGB line buffer held exactly one line. The RGB of (x, y) is needed about 25
       clocks after input (x, y+1) arrives, but an in-place buffer overwrites its word
       about 10 clocks into line y+1.
     - high
     - The two RGB macros form one 512-word circular buffer whose read trails the write
       by one line, with 32 words of slack.
     - ``test=workload`` (full-width lines with a per-pixel RGB pattern, every output
       pixel compared with the model), spatial unit bench (full-width case).
       ``test=workload`` fails on the planted fault ``rgb_ring_256``, a ring of 256
       words.
   * - 2
     - A minimum vertical blanking given in lines is too short for short lines. With
       64-pixel lines and two blank lines there are 276 clocks between output frames for
       512 curve RAM accesses.
     - high
     - The minimum is given in clocks, max(2,000, 2T). Blanking starts only after the
       statistics have drained. Less blanking keeps the curve, or finishes a rewrite
       already started, and sets SHORT_BLANK.
     - ``test=frames`` (at the minimum), ``test=short_blank`` (200 clocks, SHORT_BLANK
       set and cleared, the old curve kept), stats unit bench (blanking case).
       ``test=short_blank`` fails on the planted fault ``short_blank_ignored``.
   * - 3
     - Two mappers on the halves of one 8K frame build different curves, so the same
       code gets different gains on either side of column 3,840, and a scene cut in one
       half resets one filter only.
     - high
     - Linked mode, in which the host exchanges the histograms and the scene-cut decision
       over the ring in blanking, and both generators build from the same counts. The
       seam column replication is stated.
     - the two-mapper linked-mode testbench (two instances fed the two halves, curves
       compared word for word), ``test=linked``. ``test=linked`` fails on the planted
       fault ``linked_own_counts``.
   * - 4
     - The clock insertion delay has no room from the southwest corner. An ideal LVT tree
       to the far corner takes about 310 ps, 322 ps with derate, and a clock gate under
       a leaf adds 40 to 56 ps, past 350 ps.
     - high
     - SLVT clock buffers of drive 4 and more, counted in the 28%, and no clock gates.
       The planned trunk on M7 was not built. The stock tree builder grows the tree from
       the southwest corner, and each SRAM gets a leaf buffer of its own at the
       registers' depth. On placement wires that tree read 424 ps (r05), but on the
       routed, extracted design it meets both limits, so the trunk is not needed.
     - the project's insertion and skew script on the routed design at every corner
       (271.6 ps of insertion and 64.3 ps of skew at SS in r13, against 350 and 80)
   * - 5
     - A ring reset during an open commit could load defaults or a mix into the active
       set, because the pixel side still sees the request for three clocks after the
       ring side has reset its registers.
     - medium
     - A commit copies the shadows into a staging copy that no reset clears and that is
       held until acknowledged. The pixel side copies it into a pending copy.
     - ``test=ring_reset`` (ring reset in the request and acknowledge phases, next to a
       ``vi_sof``), ring unit bench
   * - 6
     - After a pixel reset alone the committed configuration was lost to defaults while
       the ring registers still read back the committed values.
     - medium
     - After its reset the pixel side asks for a reload, and the ring side answers with a
       configuration transfer.
     - ``test=pix_reset`` (pixel reset in mid-frame, then the output matches the
       committed set)
   * - 7
     - Ring writes during an open commit were refused without any sign.
     - medium
     - Shadow writes are always accepted. A commit while a transfer is open sets the
       sticky COMMIT_OVERRUN, and a host polls COMMIT_PENDING before a commit.
     - ``test=ring`` (back-to-back commits, COMMIT_OVERRUN read and cleared)
   * - 8
     - Small zones overload the single-port zone RAM. Zones 2 pixels wide need a read and
       a write every clock, and a zone width of 0 never crosses.
     - medium
     - Zones are at least 8 x 1, clamped on write. Columns and rows past the grid count
       into the last ones.
     - ``test=stats`` (8 x 1 zones on lines of 20 zones), ``test=ring`` (clamps read
       back), stats unit bench (zones case)
   * - 9
     - A ring frame whose first byte comes in the first cycle after a ring reset was
       dropped, because the registered reset still held the node for one more edge.
     - medium
     - The data behind each port is delayed by as many registers as its reset.
     - ``test=ring_reset`` (a write in the first ring clock after the reset),
       ``test=pix_reset`` (a ``vi_sof`` in the first clock after the reset)
   * - 10
     - With ``scan_en`` held in the flow's constraints, the shift paths get no hold
       repair. Chain hops between LVT scan flip-flops fail hold at the fast corner once
       the capturing clock is about 15 ps late.
     - medium
     - The flow's constraints leave ``scan_en`` free, and only the sign-off mode
       constraints hold it.
     - sign-off ``slack`` (hold in ``shift`` at the fast corner), passed in r10
   * - 11
     - ``scan_out`` has no budget in ``func``, where the chain's last flip-flop still
       drives it, so 17 outputs are unconstrained.
     - medium
     - The scan ports are budgeted in both modes.
     - sign-off ``constrained`` and ``sdc``, the CI flow to global placement, and
       ``signoff run --early``
   * - 12
     - A pixel-rate floor of 0.98739 passes a run that loses one pixel in 25 lines
       (0.9873901).
     - medium
     - The goal is at least 0.9874, and the figure is printed with six decimals.
     - sign-off ``goals`` on ``FIGURE pixel_rate`` from ``test=workload``, which
       reports 0.987400
   * - 13
     - Sign-off holds port registers within 47.6 ps of the mean clock arrival, while the
       plan allowed 80 ps of skew with the input registers at the clock entry and the
       output registers at the far edge.
     - medium
     - The port registers are clocked within 40 ps of the mean arrival, at the same tree
       depth as the rest.
     - sign-off ``clocks``, and the project's insertion and skew script, both passed in
       r10
   * - 14
     - AO and OA cells with a three-input branch (AO333, OA331) are the banned AOI or OAI
       stage plus an inverter, and pass a filter on AOI and OAI names.
     - medium
     - The library script also removes AO and OA cells with a three-input branch.
     - the cell audit of the routed netlist (``make audit``), seen to fail on netlists
       with one banned AOI, AO or clock cell each (``make audit-fails``)
   * - 15
     - Holding the histogram's derived values between the read of the bins and the curve
       write would take about 3,000 flip-flops.
     - medium
     - The generator keeps its filtered gains in the older half of the zone RAM, and the
       histogram needs no clear at a frame start because of its frame tags.
     - sign-off ``size`` (synthesized cell count), ``test=frames`` and ``test=stats``
       (curves against the model), stats unit bench
   * - 16
     - About 1,300 SRAM inputs with up to five hold buffers each land in the channels
       beside the macro pins, which the plan had not sized.
     - medium
     - The channels are sized for the word registers and the hold buffers, and the SRAM
       clock pins hang on the register tree.
     - sign-off ``slack`` (hold at the fast corner, +2.0 ps in r10) and the global
       routing overflow in the runs table (0 from r05 on)

Second round
============

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 17
     - Linked mode had no path, time or completion rule for exchanging the histograms,
       so a host could not know when to read, where to write, or by when.
     - high
     - Indexed histogram access over the ring (HIST_INDEX, HIST_OWN, HIST_PARTNER),
       HIST_READY and ACCESS_BUSY in STATUS, LINK_GO with the combined scene cut, a
       deadline of 1,000 clocks before the next ``vi_sof`` with LINK_LATE when it is
       missed, and a longer minimum vertical blanking in linked mode, about 61,000
       clocks at full width as corrected by row 27.
     - ``test=linked`` (every bin exchanged, a subset, a frame without LINK_GO, accesses
       outside the wait), the two-mapper linked-mode testbench, stats unit bench
       (linked case). ``test=linked`` fails on the planted fault
       ``link_go_ignored``.
   * - 18
     - Plain 16-bit linear light cannot meet ΔE ITP 1.0 near black. Code 4 rounds to 0
       and code 8 to 1 LSB, which gives a ΔE ITP above 2 after PQ.
     - high
     - Block floating point, a shared 6-bit exponent and three ``LINEAR_BITS`` mantissas
       per pixel. Over the colour cube the model reaches a ΔE ITP of 0.390 maximum and
       0.091 mean at L = 16 (0.441 and 0.093 at a gain of 4.0), and 0.465 and 0.095 at
       worst at L = 14.
     - the ΔE check of the model (``python3 model/delta_e.py``), seen to fail with
       ``--truncate-tables 4`` (1.22), arith unit benches, and every bench run against
       the bit-exact model. The ΔE check fails on the planted fault
       ``tables_truncated``, which truncates the tables in the generator and the
       package alike.
   * - 19
     - A pixel reset followed by a reload from the shadows would activate writes that
       were never committed.
     - medium
     - The reload re-sends the staging copy, which holds the last commit while a flag
       (staged_valid) marks it valid, or the defaults when no commit was made since the
       last ring reset. Read-back returns the shadows.
     - ``test=pix_reset`` (uncommitted writes present at the reset, output checked
       against the committed set, read-back of the shadows), ``test=ring_reset`` (a
       pixel reset after a ring reset reloads the defaults), ring unit bench
   * - 20
     - A frame starting just after a pixel reset meets cleared statistics, a default curve
       still being written and a configuration still being reloaded.
     - medium
     - A post-reset window of 1,024 clocks in which every ``vi_sof`` is refused and its
       whole frame dropped.
     - ``test=pix_reset`` (a ``vi_sof`` in the first clock after the reset), spatial
       unit bench (protocol case, a ``vi_sof`` in the last clock of the window and one
       in the first clock after it)

Third round
===========

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 21
     - A linked-mode host that loops straight back after LINK_GO can still read the
       ring-side HIST_READY as 1 for up to 16 ring clocks. With LINK_GO in ring clocks 0
       to 7, a STATUS read captured 6 ring clocks later shows HIST_READY at 1, and the
       phantom exchange that follows gets fetches of 0 and dropped partner stores. Run on
       into the next wait, it leaves different curves at the seam.
     - medium
     - Step 1 of the host sequence reads FRAME_COUNT before STATUS and proceeds only
       once FRAME_COUNT has moved past the last frame exchanged.
     - interface specification, Linked mode
   * - 22
     - A one-line frame is timed with T = 3,889, because the block waits that long for
       line 1, but the blanking rules used the frame's own T. A ``vi_sof`` 2,000 clocks
       after a one-line frame of 64 pixels is refused as mid-frame.
     - medium
     - T counts as 3,889 in every blanking rule for a frame of one line, so such a frame
       needs at least max(2,000, 2 x 3,889) = 7,778 clocks of vertical blanking.
     - interface specification, Video input
   * - 23
     - The maximum frame height of 2,160 lines excludes the case that linked mode exists
       for, an 8K frame split in two halves of 3,840 x 4,320.
     - medium
     - H goes up to 4,320, with 8K60 quoted beside 4K120 as a full-size case. The own
       count reaches 16,588,800, below 2^24, and a zone of the whole half at 4,095 sums
       to 67,931,136,000, below 2^36.
     - specification, Statistics and curve generator, and interface specification, Video
       input. The stats unit bench runs a 3,840 x 4,320 frame (``big_frame``); the
       top-level testbench has none, since one would exceed its time limit.
   * - 24
     - The frame pixel count that divides the zone sum total into LAST_MEAN has 23 bits
       in the zone statistics and the divider, and wraps above 8,388,607 pixels. A half
       of 8K60 (16,588,800 pixels) reads a LAST_MEAN that is too high or 4,095.
     - medium
     - The count and the divisor of the mean have 24 bits (RTL commit 0f47125).
     - stats unit bench, ``big_frame`` (3,840 x 4,320, LAST_MEAN 1,590 against the
       model), which fails with the count cut back to 23 bits (3,216 read)
   * - 25
     - If 256 consecutive frames pass without a phase 1 (linked mode with the host
       stopped, or blanking that abandons every build), the 8-bit frame tag wraps, and
       histogram bins and zone words untouched since 256 frames earlier count as current.
     - medium
     - Release 1.0: none in the RTL, and the host must have every word cleared after such
       a pause, for example by a pixel reset. Release 1.1: the frame-tag scrub of the
       specification in the RTL (fourth round, rows 30 to 40).
     - Closed in release 1.1 by ``test=long_pause`` (both causes, more than 256 accepted
       frames without a phase 1, checked against the model), which fails on release
       1.0's RTL and on the planted fault ``scrub_off``.
   * - 26
     - A ring reset that outlasts a pixel reset leaves the post-reset window without its
       reload, while the interface specification said that the reload always arrives
       within the window.
     - low
     - The window still ends after 1,024 clocks. A pixel reset loads the defaults into
       the active set and empties the pending copy, so frames before the reload run on
       the defaults, and the reload is applied at the next accepted ``vi_sof``.
     - interface specification, Resets (Pixel reset alone, Both resets)
   * - 27
     - The linked exchange was counted at 40 ring clocks per bin, ignoring that a fetch
       completes only 10 ring clocks after its byte 3, which gave a minimum vertical
       blanking of 55,200 pixel clocks.
     - low
     - At least 44 ring clocks per bin with two mappers, 5,632 for 128 bins, plus 16 for
       HIST_READY to become visible. The minimum is about 61,000 pixel clocks (16 lines)
       for a ring of two mappers, and more with other blocks in the ring.
     - interface specification, Linked mode, and specification, Statistics and curve
       generator
   * - 28
     - The linearizer exponent of code 1 was given as 40. Code 1 is about 5.97e-8 of
       white, which lies in the binade of exponent 39.
     - low
     - The exponents run from 15 (white) to 39 (code 1).
     - specification, Numeric formats
   * - 29
     - The specification gave ``LINEAR_BITS`` as 16 under Numeric formats and as still
       open at the end, while the RTL default is 14.
     - low
     - The default is stated once as 14, with the synthesis counts behind it (62,247
       cells at 16, 60,706 at 14), and the open item is removed.
     - specification, Numeric formats

Fourth round: frame-tag scrub
=============================

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 30
     - The bound's gap was given as at least 16 clocks from the last valid pixel to the
       line timer, but it is T - W + 1 (17 at the minimum), the 12 clocks for the zone
       statistics' last runs were not derived, and the first frame of a pause may
       complete no step, so a pass can take 33 frames, not 32.
     - low
     - The specification gives the gap as T - W + 1, a clock table for W = 16 and T = 32
       (11 histogram and 8 zone steps), the real need (2 zone steps and 1 histogram step
       a frame) and passes of 33 and 13 frames.
     - specification, Frame-tag scrub. ``test=long_pause`` runs 256-frame pauses at the
       minimum line timing.
   * - 31
     - The first idle clock of the histogram after a pixel was not stated. A step that
       read a bin in the clock in which a pixel writes it would get an unusable word,
       and could write a stale tag over the pixel's count.
     - medium
     - A pixel at the input in clock c writes in c + 4, and the register file is idle
       from c + 5 at the earliest. A bound assertion checks that no scrub write follows
       another write of the same word since the step's read.
     - specification, Frame-tag scrub. The scrub assertion, bound in from the bench in every
       run of ``make bench-checks``, and ``test=scrub`` (pixels of one bin at
       every phase of a step).
   * - 32
     - Linked fetches and partner stores were not in the idle rule. A step between a
       partner store and its own write would lose the partner count, and the two
       mappers would build different curves.
     - medium
     - The generator holds the register file from the first clock of the scene-cut test
       to the end of phase 1, the linked wait with its fetches and stores included, and
       the zone RAM to the end of phase 2. The scrub never runs in that time.
     - specification, Frame-tag scrub. ``test=linked`` and ``test=long_pause`` (linked
       half) with the scrub present.
   * - 33
     - "The rest of the word is undefined, because nothing reads it" was wrong. The
       pixel path, the generator and the host read such words, and rely on masking by age.
     - low
     - The specification states the invariant that every reader masks every field by the
       word's age and that phase 2 reads only words of phase 1 in the same build. Only the
       tag is defined.
     - specification, Frame-tag scrub. The four-state reset check
       (``scripts/reset_x_check.sh``) passes on the RTL and on the routed netlist
       (``make reset-x reset-x-gates``).
   * - 34
     - The interface specification credited the bound to the horizontal blanking, which
       gives the zone RAM at most one step a line and none in a one-line frame.
     - low
     - The bound is stated from the T - W + 25 clocks between a frame's last pixel and its
       scene-cut test.
     - interface specification, Statistics after a long pause
   * - 35
     - The new reset statements and rows of requests that meet were given in internal
       terms that no test at the pins can see, and a scrub write can still happen in the
       first clock of the unit's reset.
     - low
     - The step rules are in the specification, the interface rows give outcomes at the
       pins, and the specification states the harmless write in the first reset clock.
     - interface specification, Where requests meet. ``test=scrub`` (each reset alone in
       mid-scrub, an access in the first clock after each reset).
   * - 36
     - The LAST_MEAN same-clock case had no edge at the pins, and is reachable only for
       narrow frames, since a ``vi_sof`` is accepted only from T + W + 64 clocks after the
       last ``vi_sol``.
     - medium
     - The interface specification gives the edges of the rule at the pins, the widths at
       which they can be reached, and a run at the edge and one clock to either side.
     - ``test=last_mean``, which fails on release 1.0's RTL and on the planted fault
       ``last_mean_pending``.
   * - 37
     - The status text said that LAST_MEAN is updated by the scene-cut test, and "they stay
       unchanged" in linked mode could be read to include OWN_CUT and LAST_MAX.
     - low
     - LAST_MEAN is updated when the division ends, about 40 clocks after the test, and
       the linked-mode sentence names SCENE_CUT and SCENE_CUTS.
     - interface specification, Status and counters, and specification, step 2
   * - 38
     - The reason given for the LAST_MEAN decision claimed that a host can apply the rule,
       although it cannot see where a ``vi_sof`` fell against the test.
     - low
     - The reason is consistency with the written rule. The specification states that the
       mean is status only and that after SHORT_BLANK or LINK_LATE, LAST_MEAN can belong
       to an earlier frame than LAST_MAX and OWN_CUT.
     - specification, Statistics and curve generator
   * - 39
     - The state at release and review row 25 still called the tag wrap open, and the
       change was described as an RTL edit although it is an ECO patch.
     - low
     - Row 25 names its fix and cover, and the state at release follows release 1.1,
       whose RTL holds the change.
     - specification, Frame-tag scrub and State at release
   * - 40
     - Nothing at the pins showed the scrub working, since it becomes visible only after
       256 frames without a phase 1.
     - medium
     - A run of more than 256 accepted frames without a phase 1 for each cause, in which
       some bins and zones are written once and then left for exactly 255 frames, is
       checked against the model, with a planted fault that turns the scrub off.
     - ``test=long_pause``, which fails on release 1.0's RTL and on ``scrub_off``

Items not taken as faults
=========================

* The cell ceiling of 100,000 is twice the planned size on purpose, since synthesis
  settings alone move the count by about half. The size is steered by ``LINEAR_BITS``, and
  the count is reported against the planned 50,000.
* Insertion delay and skew are not goals of the locked limits, because sign-off reports a
  mean arrival and leaves out the macro clock pins. The project's insertion and skew
  script measures them against 350 ps and 80 ps.
* ``pix_rst_n`` has no budget in the requirements, and the project's constraints give it
  the video input budget.
* Smaller points, each settled in the specification. A ring read captures the whole
  register at its address byte, so it is never torn. A clock gate's enable includes the
  reset. EPSILON of 0 is stored as 1. The last line of a one-line frame is timed with a
  line period of 3,889 clocks. The power straps follow the preferred directions (M5, M7
  and M9 vertical). The timing views for the SoC are written from constraints without a
  driving cell on the clock, which would otherwise add 25 ps to every arc. The columns at
  the seam of two linked mappers are replicated.
