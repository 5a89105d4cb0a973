.. ===========================================================================
.. scan_chains.rst   Scan chains stitched after global placement
.. ===========================================================================

============
Scan chains
============

The first layout with ``SCAN_CHAINS_TCL`` set stopped at the end of global
placement::

   [ERROR FLW-0933] scan_out[0] is not driven through a buffer.
   Error: global_place.tcl, 78 FLW-0933

The RTL ties ``scan_out`` low through one buffer a port. Timing-driven global
placement removes buffers before it starts, so each port was left on its tie
cell, and the stitching script found no buffer whose input it could move. The
script now moves each ``scan_out`` port to a net of its own with a new buffer
from the chain's last flip-flop, and removes the tie cells and buffers that
nothing else loads. The synchronizer stages, which the floorplan had kept
plain, are scan flip-flops as well, so that every flip-flop is in a chain.

The second layout stitched 16 chains. The layout tool had already merged 12
lane registers that equal lane 0's (``block_valid``, ``product_valid`` and
``res_valid`` of lanes 1 to 3), so the chains hold 22,178 flip-flops rather
than the netlist's 22,190::

   [INFO FLW-0935] Scan chain  0: 1387 flip-flops, u_tp.hold_count[0]$_DFFE_PP0P_ to u_tp.core_req_valid$_DFFE_PP0P_.
   [INFO FLW-0935] Scan chain 15: 1386 flip-flops, u_bist.read_q$_DFF_PP0_ to u_bist.addr[3]$_DFFE_PP0P_.

The checks on the placed and on the routed DEF, and the scan shift through the
final netlist, gave the figures in the table.

=============================================  ===========  ===========
Check                                          Before       After
=============================================  ===========  ===========
Chains from ``scan_in`` to ``scan_out``        0            16
Flip-flops in chains                           0            22,178
Chain lengths                                  ---          1,386, 1,387
Chains ending on a synchronizer's first stage  ---          0
First stages not followed by their second      ---          0
``scan_en`` loads, buffers, largest fanout     ---          22,178, 4,969, 8
Scan shift, chains passing (simulator)         ---          16 of 16
=============================================  ===========  ===========

Each check was seen to fail once. ``check_floorplan.py`` on a copy of the
stitched DEF whose ``scan_out[3]`` buffer was moved to the output of
``u_core_reset_sync.stage_q`` printed::

   FAIL  chain 3 ends at scan_out[3] (1386 flip-flops)
   FAIL  no chain ends on a synchronizer's first stage (1)

The scan shift on a copy of ``6_final.v`` in which the scan input of
``g_lane[2].u_lane.res_residuals[9]`` was tied to 0 exited with 1::

   scan shift: chain 14 is broken, no length of 1386 or 1387 flip-flops passes the pattern
   scan shift: 1 chains fail

Not run: a capture cycle (``scan_en`` low between shifts) in simulation, and
the sign-off hold check of the shift paths in the ``scan`` mode, which the
layout repairs only as functional paths with ``scan_en`` free.
