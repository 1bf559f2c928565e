==========================
m01: mutants and survivors
==========================

``signoff run signoff/itm.toml --only coverage,mutants -j 6`` with the main bench and the
two-mapper bench. Coverage was 99.7% of lines and 98.4% of branches.

=================  ========================  =======================
draw               before new stimulus       after new stimulus
=================  ========================  =======================
default, all       28 of 30 (93.3%)          28 of 30 (93.3%)
default, control   17 of 20 (85%)            18 of 20 (90%)
seed 2, all        23 of 30 (fail)           25 of 30 (fail, bar 26)
seed 2, control    16 of 20                  17 of 20
=================  ========================  =======================

New stimulus caught the post-reset window edge (``vi_sof`` at clocks 1,023 and 1,024
after a pixel reset), an ``output_done`` never cleared (frames 512 wide, where a build
that does not wait overlaps the last output line), the top bit of the gain times boost
product (gains near 64 with full boost), and the zone row counter (zones of one line).

The survivors that remain were worked by hand and by a probe copy of the RTL under
``build/``, and no input was found that makes them visible at an output. They stay listed
here as survivors, not as proved:

* PQ leading-zero count, bit 4 stuck at 1: fires only for a mantissa of 1 at the
  encoder, and the matrix output of a nonzero pixel is at least 93 at LINEAR_BITS 14.
* Curve RAM and histogram read-data hold enables (four draws): every user reads the word
  exactly two clocks after an issued read, so a reload on idle cycles reaches no output.
* Luma line buffer column counter, bit 4 of the increment: the wrong count equals the
  right one at every column whose address bits are used.
* ``mean_start`` against ``reciprocal_start``: the two never coincide, since the mean
  becomes pending 262 clocks into the scan and the reciprocal starts within 165.
* Mask right border, access request raised on LINK_GO, and the starting line bank:
  each changes nothing the outputs show (a copied centre column, a response never used,
  symmetric banks).

The seed-2 draw therefore misses the bar by one mutant. The default draw passes both bars
and is the one that CI runs.
