.. ----------------------------------------------------------------------------
.. README.rst : table of implementation runs
.. ----------------------------------------------------------------------------

==================
Quiltra-DFTP Runs
==================

The table below holds one row for every run of the flow that decided something, failed runs
included, with the stage that it reached and its figures at that stage. Timing is in ns at
the setup corner and hold at the hold corner, area is the level's cell area in um2, and the
record column names the run's record in this directory.

===  ====  =====  =============  ===  ===  ====  ========  =========  ====  ======  ======
Run  Date  Level  Stage reached  WNS  TNS  Hold  Overflow  DRC count  Area  Commit  Record
===  ====  =====  =============  ===  ===  ====  ========  =========  ====  ======  ======
===  ====  =====  =============  ===  ===  ====  ========  =========  ====  ======  ======
