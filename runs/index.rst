Runs
====

Each row is one run that decided something; its record is named in the last column. Setup slacks are
at SS in ``func``, hold at FF.

=========== ============= ================ ======== ======== ==== ======== === ============= =====================
Commit      Stage reached Cells            WNS (ps) TNS (ps) Hold Overflow DRC Area (um2)    Record
=========== ============= ================ ======== ======== ==== ======== === ============= =====================
``bc6a100`` synthesis     55,923 (LANES 6) -137.2   n/a      n/a  n/a      n/a 7,688 + 5,623 01-first-synthesis
``bc6a100`` synthesis     56,566 (LANES 7) -315.4   n/a      n/a  n/a      n/a 7,800 + 5,623 01-first-synthesis
``bc6a100`` synthesis     58,611 (LANES 8) -121.5   n/a      n/a  n/a      n/a 8,022 + 5,623 01-first-synthesis
``bcd2773`` bench         n/a              n/a      n/a      n/a  n/a      n/a n/a           02-workload-front-end
``fb27bca`` bench         n/a              n/a      n/a      n/a  n/a      n/a n/a           02-workload-front-end
``8dedec2`` placement     60,304           +43.1    0        n/a  n/a      n/a about 15,400  03-placement
``79339f6`` placement     60,199           -28.9    -28.9    n/a  n/a      n/a 15,456        03-placement
``79339f6`` sign-off      60,199           +58.0    0        +7.9 not read 0   10,288+5,795  05-first-full-signoff
``53ba612`` sign-off      60,663           +68.2    0        +7.6 not read 0   10,405+5,623  06-spare-groups
``5775e26`` sign-off      64,462           +63.9    0        +6.5 0        0   11,049+5,623  07-frozen-signoff
``90d3d7b`` respin        64,590           +55.3    0        +6.8 0        0   n/a           08-respin
``99f8b6c`` respin s/o    64,590           +63.9    0        +6.5 0        0   11,049+5,623  08-respin
``9a4c680`` sign-off      64,462           +63.9    0        +6.5 0        0   11,049+5,623  12-both-steppings
``9a4c680`` respin s/o    64,499           +63.9    0        +6.5 0        0   11,049+5,623  12-both-steppings
``7c7f514`` release       64,462           +63.9    0        +6.5 0        0   11,049+5,623  13-release
``7c7f514`` respin rel.   64,499           +63.9    0        +6.5 0        0   11,049+5,623  13-release
``7fe7b2f`` 950 placed    64,462 (850 MHz) -94.1    -7,890   -9.6 n/a      n/a n/a           14-grade-first-run
``7fe7b2f`` 950 routed    64,833           +39.9    0        +7.9 0        0   n/a           15-grade-closure
``7fe7b2f`` 950 routed    64,833           +45.9    0        +8.9 0        0   n/a           15-grade-closure
``8470fa2`` 950 routed    64,833           +42.0    0        +8.4 0        0   n/a           15-grade-closure
``32841cf`` 950 routed    64,833           +24.5    0        +8.7 0        0   n/a           15-grade-closure
``32841cf`` 950 record    64,833           +42.1    0        +8.5 0        0   11,111+5,623  16-release-1.1
``32841cf`` release 1.1   64,462           +63.9    0        +6.5 0        0   11,049+5,623  16-release-1.1
``32841cf`` respin rel.   64,499           +63.9    0        +6.5 0        0   11,049+5,623  16-release-1.1
``32841cf`` 950 release   64,833           +42.1    0        +8.5 0        0   11,111+5,623  16-release-1.1
``9dd4e51`` compact gate  64,499           -72.8    -87.2    -10  222      n/a n/a           17-compact-gate-run
``f3e5837`` compact rout. 64,499           +33.4    0        +8.5 0        0   n/a           18-compact-closure
``f3e5837`` compact s/o   64,499           +41.8    0        +8.1 0        0   n/a           18-compact-closure
``1066586`` compact rec.  64,499           +41.8    0        +8.1 0        0   11,102+5,623  19-release-1.2
``71c039f`` release 1.2   64,462           +63.9    0        +6.5 0        0   11,049+5,623  19-release-1.2
``71c039f`` respin rel.   64,499           +63.9    0        +6.5 0        0   11,049+5,623  19-release-1.2
``71c039f`` 950 release   64,833           +42.1    0        +8.5 0        0   11,111+5,623  19-release-1.2
``71c039f`` compact rel.  64,499           +41.8    0        +8.1 0        0   11,102+5,623  19-release-1.2
``ddedb80`` lp budget     n/a              n/a      n/a      n/a  n/a      n/a n/a           20-lp-power-budget
``3a04b08`` lp routed     65,174           +31.4    0        +6.4 0        0   n/a           21-lp-closure
``3a04b08`` lp s/o        65,174           +41.5    0        +5.9 0        0   11,265+5,623  21-lp-closure
``d11edc7`` lp record     65,174           +41.5    0        +5.9 0        0   11,265+5,623  22-release-1.3
``3e09303`` release 1.3   64,462           +63.9    0        +6.5 0        0   11,049+5,623  22-release-1.3
``3e09303`` respin rel.   64,499           +63.9    0        +6.5 0        0   11,049+5,623  22-release-1.3
``3e09303`` 950 release   64,833           +42.1    0        +8.5 0        0   11,111+5,623  22-release-1.3
``3e09303`` compact rel.  64,499           +41.8    0        +8.1 0        0   11,102+5,623  22-release-1.3
``3e09303`` lp release    65,174           +41.5    0        +5.9 0        0   11,265+5,623  22-release-1.3
``1db1e9b`` routed        64,131           +52.1    0        +8.5 0        0   n/a           23-freed-load-and-clock-ocv
``1db1e9b`` 950 routed    64,849           +35.1    0        +7.2 0        0   n/a           23-freed-load-and-clock-ocv
``1db1e9b`` compact rtd.  65,025           +40.7    0        +9.0 0        0   n/a           23-freed-load-and-clock-ocv
``8b3d87e`` lp routed     65,015           +45.8    0        +7.0 0        0   n/a           23-freed-load-and-clock-ocv
``1c4b113`` 950 record    64,849           +48.5    0        +7.0 n/a      n/a 11,081+5,623  24-release-1.4
``1c4b113`` lp record     65,015           +54.8    0        +6.9 n/a      n/a 11,272+5,623  24-release-1.4
``1c4b113`` release 1.4   64,131           +64.4    0        +8.7 0        0   11,075+5,623  24-release-1.4
``1c4b113`` respin rel.   65,025           +61.3    0        +8.7 0        0   11,075+5,623  24-release-1.4
``1c4b113`` 950 release   64,849           +48.5    0        +7.0 0        0   11,081+5,623  24-release-1.4
``1c4b113`` lp release    65,015           +54.8    0        +6.9 0        0   11,272+5,623  24-release-1.4
``1c4b113`` compact rel.  65,025           +60.0    0        +8.9 0        0   n/a           24-release-1.4
=========== ============= ================ ======== ======== ==== ======== === ============= =====================

Synthesis slacks are the synthesis tool's own estimate before repair. Placed areas count cells,
taps, ties and macros. The 950 MHz grade's closure rows give the flow's own figures, its record and
release rows the sign-off's; its first routed run
was made with the grade's settings file holding the memories' power alone, before the grid went in
with ``7fe7b2f``. The compact derivative's gate row is taken on the global routes before the clock
tree, with ideal clocks and no repair, and its overflow counts edges over the adjusted capacity.
