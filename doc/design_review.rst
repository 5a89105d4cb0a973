.. ===========================================================================
.. design_review.rst   Review findings against the plan
.. ===========================================================================

=============================
Ischitella-GME design review
=============================

1 Findings
==========

The plan was reviewed before design work by working concrete cases through
it. The findings, the fix taken into the specification and the test or run
that covers each are listed in the following table. A row marked "first
full pass" names a run that exists only once the layout is routed and the
whole sign-off has run; the run that covered each is named in ``runs/``.

=====  ========  ===========================================  ==============================  ==============================
ID     Severity  Failing case                                 Fix                             Covered by
=====  ========  ===========================================  ==============================  ==============================
DR-1   high      A histogram read samples a word at the edge  Whole-word forwarding from      Bench run ``test=hist_word``;
                 that writes the other bin of that word; the  both writes in flight,          the wrapper's assertion
                 macro returns undefined data, the kit's      ``A_MEN`` low on an equal       ``no_read_write_collision``
                 model the old word                           address, seed clears a word a   in every run
                                                              cycle after reading it
DR-2   high      ``s_ready`` low from before frame N's        The seed waits for the          Bench run ``test=stalls``
                 parameters lets frame N+1's seed overwrite   parameter packet, the first     (``s_ready`` low across two
                 the models and frame N+2 overwrite label     pass for the label buffer's     frames)
                 buffer A                                     packet
DR-3   high      A test-port write pending at ``rst_n``       Request taken only after it is  Bench run ``test=resets``
                 acts after the reset; a mode change with     seen low after the reset; a     (``rst_n`` 0 to 3 ``tp_clk``
                 one reset asserted acts on shifted data      core-reset flag ends it with    cycles after a request,
                                                              an error; both resets held      ``tp_rst_n`` mid-request)
                                                              across mode changes
DR-4   medium    Scan capture (``scan_en`` = 0) was timed in  The ``scan`` mode leaves        Sign-off setup and hold in
                 no mode                                      ``scan_en`` free                ``scan`` at both corners
                                                                                              (run scan3)      
DR-5   medium    Two or three lanes miss the 20,000-cycle     ``LANES`` is 4 to 6             ``FIGURE frame_latency_cycles``
                 latency and fit no outline                                                   in ``test=workload`` under
                                                                                              the locked goal
DR-6   medium    The solver's tail was not sized              Schedule and widths in the      ``test=workload`` latency and
                                                              specification: one pipelined    the full-field single-layer
                                                              32 x 32 multiplier, one         frame of ``test=frame_errors``
                                                              reciprocal a layer, layers
                                                              overlapped
DR-7   medium    The virus toggles less than claimed          ``ERR_MAX``, ``T_MIN``,         Bench run ``test=virus`` and
                                                              ``T_MAX`` at 4095, labels       the sign-off power check
                                                              moving among four layers,       (run full1)
                                                              inversion per lane
DR-8   medium    Locked macro power below the characterized   Lock raised to 11.9, 2.65 and   Sign-off power and IR checks
                 write-with-read energy                       12.4 mW per macro               (run full1)
DR-9   medium    Hold into the macros' inputs is not covered  Macro clock pins lead by 0.2    Sign-off hold at both corners
                 by the clock-to-output alone                 to 0.3 ns; hold cells with      and the skew script (runs
                                                              room along each pin row         scan3 and l4-route-3)
DR-10  high      ``cells`` = 210,000 admits 315,000 cells     None: a ceiling; ``LANES`` is   Trial synthesis count in
                                                              set from the first synthesis    ``runs/``
DR-11  high      Skew and insertion delay are not locked      None in the lock; the           The project's skew script
                                                              project's script measures       (``make clock-check``, seen to
                                                                                              fail before the tree)
                                                              them over registers and macro
                                                              clock pins
=====  ========  ===========================================  ==============================  ==============================

2 Second review
===============

A second reading of the plan gave the cases below. Each is settled in the
specification and covered as the table says.

=====  ========  ===========================================  ==============================  ==============================
ID     Severity  Failing case                                 Fix                             Covered by
=====  ========  ===========================================  ==============================  ==============================
R2-1   high      A ``LAMBDA`` write sent after frame N's      Processing registers are        Case ``config``: the write
                 last beat acts during frame N's passes       copied into a working set at    changes frame 2 only
                                                              each frame's last beat
R2-2   high      An abandoned frame leaves its votes in the   A first pair inside an open     Case ``frame_errors``: four
                 next frame's histogram                       frame waits while both          motions found after an
                                                              histograms are cleared          abandoned frame
R2-3   high      A 15 ns ``rst_n`` pulse between two          ``rst_n`` sets a test-port      Bench run ``test=resets``
                 ``tp_clk`` edges hangs a waiting request     flag asynchronously, cleared    (15 ns pulse)
                                                              only after it is seen
R2-4   medium    A one-sided reset corrupts crossing data     Crossing address, data and      Bench run ``test=resets``
                 while the handshake looks valid              read-data registers have no
                                                              reset
R2-5   high      The next frame's vectors arrive during the   Vector beats wait from the      Bench run ``test=stalls``
                 seed and overwrite the field                 last beat until the last        (next frame offered at once)
                                                              pass's last field read
=====  ========  ===========================================  ==============================  ==============================
