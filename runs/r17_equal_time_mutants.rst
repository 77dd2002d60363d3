r17: equal-time samples compared, tests for surviving mutants
=============================================================

Equal-time samples
------------------

The testbench excused every output sample in which events of different
sources share one 34-bit time, except in cycle 0 of the ``sametime`` run.
Voices read their own template banks, and every run but ``tables`` loads
different words into each bank, so the order of such events decides which
voice plays each of them, and, when voices run short, which one is dropped.
The order is that of the grants. The selector grants equal ranks in source
order when the engines offer them from the same cycle, and that is the case
when each key is valid before the time enters the horizon. The specification
now says so in the merge queue paragraph, with the cycles after which a key is
valid.

The model forms a group of the events that share a time and settles it in
source order. When every member is settled it tries every order of the members
over the voices and drops that source order gave. A group that plays alike in
any order is compared exactly. A group whose engines below the highest one
were shown to have valid keys before the time entered the horizon (previous
event played at least H - L + 2 cycles earlier, 32 more across a chip advance,
or an enable at least 64 cycles before) is held to source order and compared
exactly. Any other group is open: its samples must match one order, the same
one in all 16 samples, and the end-of-run note lists the group with its
reason::

    note: 10 groups of events from different sources had equal times: 0 play alike in any order, 7 were held to source order, 3 were open
    note: 48 samples of open groups matched one of the orders that each group can take, and 0 groups played in an order other than source order
    note:   open group at time 1300.404, sources 2 3: source 2 dropped its event at 800, so the cycle of that grant is not bounded; played as 2 3

``sametime`` gained two groups outside cycle 0 (time 440, sources 2, 5, 8 and
14, one of each selector group, and time 460, sources 1, 3, 4, 12 and 13, five
events for four voices). Every sample of every run is now compared. Over seeds
1 to 13 of ``drift``, ``random`` and ``sametime`` the output always matched
source order, open groups included.

Selector fault. A scratch copy of the selector with the final stage taking
the higher group on equal ranks (``earliest_of_four`` with ``<`` in place of
``<=``) passed all ten runs with the old testbench (``drift`` excused 48
samples) and fails ``drift`` with the new model alone::

    MISMATCH at 14476.276 ns, core cycle 16302, sample 5380 (now 001504): dac_i -1630 dac_q 2478 marker 0, expected -1130 894 0
        event t=5380 frac=162 source=1 tap=3 chip=20 voice 1
        event t=5380 frac=162 source=6 tap=3 chip=20 voice 3

With the new groups it also fails ``sametime`` at sample 742. A second copy
with equal ranks inverted in selector groups 1 to 3 only fails ``drift``
(sample 7932) and ``sametime`` (sample 760). The real RTL passes all runs.

Mutants
-------

A new run, ``fetch``, covers code fetches under load. Source 15 walks one-tap
chips at a period of exactly 5 cycles, which is what its walk takes, so any
fetch that waits makes it fall behind and its events late; its drift then
gives it room. From cycle 2000 sources 0 to 10 and 12 to 14 are enabled and
disabled in 30 bursts while source 11 walks 8-cycle chips with H = 120, so its
fetches wait behind 22 others while its own events are granted. Code words
are read through the register port meanwhile, and STATUS must show every
bursting source disabled at the end. Other additions: ``offset`` writes a
refused SPAN and takes OFFSET + SPAN exactly to the limit on every source
(every bit of either field set in one of two writes), ``tables`` holds
``cfg_req`` two cycles after ``cfg_ack`` and checks that ack and data stay,
``drift`` gives chips 0 and 1 opposite polarity, and ``sametime`` gives every
source a drift of one fraction step.

The counts below are from sign-off's mutant check (``--only mutants``, with
``--seed`` for draws 2 and 3) before these tests and at commit b4de638, which
also holds the run ``stopped_preset`` of run r16 (default mutant 9):

=============  ====================================  ====================================
draw           before: caught of 30, control of 20  after: caught of 30, control of 20
=============  ====================================  ====================================
default        27, 19 (survivors 9, 20, 24;         28 (93.3%), 19 (95%) (survivors 1,
               control 107; 1 set aside by rule)    20; control 107)
seed 2         24, 19 (1, 9, 10, 24, 25, 28;        28 (93.3%), 20 (100%) (survivors 1, 9)
               control 101)
seed 3         28, 17 (28, 30; control 93, 100,     30 (100%), 18 (90%) (control 93, 100)
               107)
=============  ====================================  ====================================

Default mutant 1 was set aside by rule in the first run and survived in the
second, with the same RTL. Caught after: default 9 (``stopped_preset``) and 24 (``fetch``); seed 2: 10
(``tables``), 24 and 25 (``fetch``), 28 (``drift``), 101 (``sametime``); seed
3: 28 and 30 (``offset``), 107 (``fetch``). Seed 2 mutants 1 and 9 and seed 3
mutants 93 and 100 read as changing nothing under the interface's rules. They
are listed in the design review, not proved. 1 and 9 change the FIFO flush only under resets shorter than
the 20 ns minimum, 93 repeats a table access that is idempotent, and 100 acts
only on an event in the queue's input register in the cycle after a NOW write.

::

    PASS  bench        17 of 17 items passed, 171 s
    PASS  coverage     3 of 3 items passed, 183 s
    PASS  mutants      2 of 2 items passed, 256 s

Coverage is unchanged at 98.4% of lines and 97.4% of branches. The twelve runs
take about 5 s together in the RTL build. ``fetch`` (65,000 cycles) and
``offset`` (31,000) are now the longest, because ``fetch`` loads all 16
template phases. The default mutants 1, 20 and 107 are proved equal to the RTL (run r16). The
whole sign-off with these tests is run r18.
