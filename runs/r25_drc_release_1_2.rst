r25: DRC over the whole die of release 1.2
==========================================

The drc draws of run r21 ran again on the release 1.2 layout, ``make -j4
drc-draws`` with the same ten seeds on 3 cores each, 10 to 13 minutes a draw.
Every draw passed with no marker beyond the classes that stock blocks break:

=====  ======  ===========  =============
seed   result  violations   stock markers
=====  ======  ===========  =============
1      PASS    0            32,128 (14)
78     PASS    0            32,178 (13)
50     PASS    0            30,224 (13)
54     PASS    0            32,405 (13)
55     PASS    0            30,543 (14)
12     PASS    0            31,105 (13)
38     PASS    0            30,930 (14)
29     PASS    0            30,223 (14)
13     PASS    0            31,080 (14)
30     PASS    0            30,683 (14)
43     PASS    0            30,147 (13)
=====  ======  ===========  =============

Seed 1 is the drc check of the whole sign-off (r23, and r26 from the clean
checkout). The eleven draws read 190 windows; the map counts the draws that
read each window, north at the top and west at the left::

    17  .1..113.1..11..
    16  .12224351......
    15  ..443344...24..
    14  .15343754..36..
    13  24534632112551.
    12  115433342474521
    11  345577113355531
    10  13.263342444462
     9  12.825544421445
     8  54.443544123123
     7  13.324232423371
     6  12612342455335.
     5  .2362573334252.
     4  .11226371.1331.
     3  ....33421..42..
     2  ...1.1.....51..
     1  .....111...12..
     0  ...1.3.........

The other 80 windows went through the flow's own deck (``make drc-unread``)
with the 13 um halo of r21. The first run, on 6 cores in 47 minutes, failed
on 52 markers of LIG.LISD.S.7 in eight windows along the edges and channels::

    FAIL drc unread windows: 8 findings, such as window 1 0: 4 markers of LIG.LISD.S.7LIG.LISD.S.7 : Min. corner-to-corner spacing between LISD and LIG not on the same net : 15nm; ...

Every one of those markers lies inside a TIELOx1 or TIEHIx1 cell, the ties of
the spare clusters there, and LIG.LISD.S.7 is one of the rules that the
draws' passing windows show too (it is among sign-off's stock classes). The
deck files that rule under its name given twice and run together with its
description, which ``scripts/drc_unread.py`` did not read as the rule's name.
Release 1.1 had no tie cell in an unread window, so the name had not come up.
The script now takes the name before the description and halves a doubled
name. Read again, the same reports classed the markers as LIG.LISD.S.7, and a
rule that the draws do not show still fails.

The second run, on 12 cores in 30 minutes, passed::

    80 windows not read by the draws; markers inside them by rule: LIG.LISD.S.7 52, LIG.S.4-5 4, M1.S.2 6, M4.S.5 10, M5.S.5 26, V0.S.1 14, V4.M5.AUX.2 20, V5.M6.AUX.2 23, V6.M7.AUX.2 45, V7.M8.AUX.2 987; 195423 markers in the halos, not counted
    PASS drc unread windows: the deck ran on all 80 windows that no draw read, and every marker inside them is of a rule that the read windows also show (14 such rules)

Its reports, classed again with LIG.LISD.S.7 taken out of the rules that the
draws show, gave the eight findings of the first run, so the check still
fails on a rule that no read window shows. The unread windows hold the same
classes as in r21 and, with the spare clusters' ties, LIG.LISD.S.7; decap,
which now fills most of those windows' free rows, added no class. The gap
stays in ``signoff/pending`` as a limit of the drc check.
