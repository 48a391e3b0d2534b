Runs
====

One row a run that decided something. Slack figures are at the slow corner
in ps, with ideal clocks before the clock tree. Area is standard-cell area.

===== ============= ============ ======== ===== ======== ======== ===== ============== ============
Run   Level         Stage        WNS      TNS   Hold WNS Overflow DRC   Area (um2)     Commit
===== ============= ============ ======== ===== ======== ======== ===== ============== ============
R01   xeq_tile      synthesis    n/a      n/a   n/a      n/a      n/a   3,028          4d39568
R02   xeq_tile      placement    +146.9   0     -36.6    n/a      n/a   3,669          6a0536f
R03   xeq_column    placement    +248.0   0     -6.1     n/a      n/a   1,078 (head)   6a0536f
===== ============= ============ ======== ===== ======== ======== ===== ============== ============
