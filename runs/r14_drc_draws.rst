r14: DRC on four more draws of windows
======================================

Sign-off's drc check runs the deck on 54 of the die's 270 windows, drawn by
its seed. On the layout of r11 to r13 (routed DEF unchanged), four more draws
ran as ``signoff run signoff/pgen.toml --only drc --seed N`` on 3 cores each,
two at a time, at about 11.5 minutes a draw. Every draw passed with no marker
beyond the classes that stock blocks break too:

=====================  ========  ===========  ============  ========================
draw                   result    violations   stock markers  rules with stock markers
=====================  ========  ===========  ============  ========================
seed 1 (default, r13)  PASS      0            31,514        14
seed 2                 PASS      0            30,429        13
seed 3                 PASS      0            30,231        12
seed 4                 PASS      0            31,155        13
seed 5                 PASS      0            30,781        13
=====================  ========  ===========  ============  ========================

Each draw covered 54 distinct windows, and the five together 145 of the
270. Each window was located from the centre of the clipped layout that the
check wrote for it, on a grid of 15 columns by 18 rows (9.49 x 9.50 um) that
the die size and the count of 270 give. The map counts the draws that ran
each window, north at the top and west at the left::

    17  ....211....1...
    16  ..22111.1......
    15  ..23221....12..
    14  .12233311..2...
    13  251421312..13..
    12  1242221114131..
    11  1223232122..22.
    10  .3.1113121.142.
     9  1..2322.31.2111
     8  .1.1422312221..
     7  .1.24231121112.
     6  ....12222112311
     5  .2.3.11.21.322.
     4  ...12414...12.1
     3  ....423....11..
     2  .....1.....31..
     1  ...........22..
     0  ...............

The draws favour the centre, where the logic is densest. The south edge row,
the south-west corner with the code and tap SRAMs (black boxes here) and most
of the template banks' corners in the north-east and south-east were drawn
rarely or not at all, so the deck has not run on 125 windows of this layout.
No marker was
fixed, since none was found.
