.. ===========================================================================
.. README.rst   Table of runs
.. ===========================================================================

=============
Runs of gme
=============

Every run that decided something is listed in the following table, newest
last. Slack figures are from the flow's own timing at the slow corner
(setup) and fast corner (hold) in ``func`` mode unless the row says that
the sign-off command measured them. Overflow is the global router's final
total, DRC the detailed router's count, and area the placed standard-cell
and macro area.

==================  =======  ===========  =========  =======  ========  ========  =====  ==========  ================
Run                 Commit   Stage        WNS (ns)   TNS      Hold      Overflow  DRC    Area (mm2)  Record
==================  =======  ===========  =========  =======  ========  ========  =====  ==========  ================
trial synthesis     f7d8087  synthesis    -0.85 est  ---      ---       ---       ---    3.752       trial_synthesis
l4-route-1          ba11842  GDS          +0.031     0        +0.083    706       0      4.325       l4_route_1
l4-route-1 placed   ba11842  placement    +0.185     0        ---       ---       ---    4.219       l4_route_1
==================  =======  ===========  =========  =======  ========  ========  =====  ==========  ================
