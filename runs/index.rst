Runs
====

One row a run that decided something. Setup slack is at the slow corner in
ps, with ideal clocks before the clock tree, and hold is at the slow corner
unless marked FF. Area is standard-cell area. Each run has its record
(``rNN_*.rst``) beside this table.

===== ============= ============ ======== ===== ======== ======== ===== ============== ============
Run   Level         Stage        WNS      TNS   Hold WNS Overflow DRC   Area (um2)     Commit
===== ============= ============ ======== ===== ======== ======== ===== ============== ============
R01   xeq_tile      synthesis    n/a      n/a   n/a      n/a      n/a   3,028          4d39568
R02   xeq_tile      placement    +146.9   0     -36.6    n/a      n/a   3,669          6a0536f
R03   xeq_column    placement    +248.0   0     -6.1     n/a      n/a   1,078 (head)   6a0536f
R04   xeq_column    RTL bench    n/a      n/a   n/a      n/a      n/a   n/a            2ef2965
R05   both          mutants      n/a      n/a   n/a      n/a      n/a   n/a            9169b53
R06   xeq_tile      sign-off     +90.5    0     +4.9 FF  0        0     4,811          458f8b4
R07   xeq_column    sign-off     +55.8    0     +5.5 FF  0        0     2,165 (head)   7c18f10
R08   xeq_tile      power, ir    +69.5    0     +6.0 FF  0        0     4,816          bcfcac9
R09   xeq_column    ir estimate  n/a      n/a   n/a      n/a      n/a   n/a            3c14e5a
R10   xeq_tile      sign-off     +57.4    0     +4.7 FF  0        0     4,833          0f47746
R11   xeq_column    sign-off     +71.8    0     +6.3 FF  0        0     2,224 (head)   1afd64a
R12   xeq_column    sign-off     +73.4    0     +6.7 FF  0        0     2,225 (head)   5843ca4
R13   xeq_column    sign-off     +68.2    0     +7.1 FF  0        0     2,225 (head)   9d10a9a
R14   both          hand-off     +68.2    0     +7.1 FF  n/a      n/a   n/a            6be79c7
R15   xeq_column    timing       +32.3    0     +5.5 FF  0        0     n/a            0334d9a
R16   both          clean run    +32.3    0     +5.5 FF  0        0     2,126 (head)   101ac9b
R17   both          clean run    +32.3    0     +5.5 FF  0        0     2,126 (head)   ad63f20
R18   both          scan capture n/a      n/a   n/a      n/a      n/a   n/a            dcb0fab
R19   both          shift study  n/a      n/a   n/a      n/a      n/a   n/a            e97d2aa
R20   both          power cycle  n/a      n/a   n/a      n/a      n/a   n/a            92ecb50
R21   both          clean run    +32.3    0     +5.5 FF  0        0     2,126 (head)   d64303f
R22   xeq_tile      hold study   n/a      n/a   +4.7 FF  n/a      n/a   n/a            4701ade
R23   both          hop budget   n/a      n/a   n/a      n/a      n/a   n/a            8d2e3ae
R24   xeq_tile      sign-off     +57.8    0     +4.4 FF  0        0     4,430          52fb3b6
R25   xeq_tile      scan order   n/a      n/a   n/a      n/a      n/a   n/a            2d81a7a
R26   xeq_column    route        +43.3    0     -14.7 FF 0        0     n/a            90766df
R27   xeq_tile      clean run    +57.8    0     +4.4 FF  0        0     4,430          addc6af
R28   xeq_tile      clean run    +57.8    0     +4.4 FF  0        0     4,430          ea25565
R29   xeq_tile      power trials +68.5    0     +1.0 FF  0        0     4,307          ea25565
R30   xeq_column    rebuild      +46.4    0     +7.2 FF  0        n/a   2,295 (column) f61430a
R31   xeq_tile      clean run    +75.3    0     +1.9 FF  0        0     4,318          f61430a
R32   both          clean run    +46.3    0     +7.2 FF  0        0     2,295 (column) 6ac96d3
===== ============= ============ ======== ===== ======== ======== ===== ============== ============
