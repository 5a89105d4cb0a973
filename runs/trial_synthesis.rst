.. ===========================================================================
.. trial_synthesis.rst   First synthesis at full size and the lane count
.. ===========================================================================

==================
Trial synthesis
==================

The whole RTL was synthesized at four, five and six lanes with the project's
synthesis script (``make synth LANES=N``), functional constraints, slow-corner
Liberty and the technology LEF. The counts below leave out buffers and tie
cells, and the macro area is the 18 SRAMs.

The per-unit counts at four lanes are given in the following table.

===================  ==========  =========
Unit                 Cells       Planned
===================  ==========  =========
Four lanes           72,848      84,000
Solver               22,135      7,000
Relabel              5,241       2,500
Registers            3,976       1,500
Output               3,437       1,500
Pass control         2,399       (input)
Seed                 1,509       2,000
Field wrappers       1,258       ---
Top level            762         ---
Input                644         2,000
Test port            534         (regs)
Label wrappers       466         ---
Histogram            342         2,000
Histogram wrappers   196         ---
BIST                 148         2,500
Frame control        140         ---
Total                116,042     105,000
===================  ==========  =========

Buffers and ties add 4,336 cells, for 120,396 in all, 22,190 of them
registers. Cell area is 2,024,440 um2 against the 1.9 mm2 estimate.

The lane count against the size is given in the following table.

=====  ===========  ==========================================
LANES  Cells        Note
=====  ===========  ==========================================
4      116,042      Nearest to 105,000; chosen
5      142,213      Lanes 90,855, solver 24,073
6      164,462      Above what one sign-off level fits here
=====  ===========  ==========================================

Four lanes is the smallest count the latency allows and the nearest to the
planned size, so ``LANES`` stays at 4. The planned size is corrected to about
120,000 cells. The solver is three times its plan: the lanes' sums are
registered at its input (1,280 flip-flops at four lanes), the 32 x 32
multiplier alone is about 5,000 cells, and the register file holds 21
floating values. The registers carry the host models and their working-set
copy (768 flip-flops). Neither was padded or cut.
