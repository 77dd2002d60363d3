r01: first synthesis and the voice count
=========================================

The first synthesis of the full RTL at 4 voices, slow corner, 888.8 ps, LVT
with SLVT allowed, registers kept by name.

===========================  ========
figure                       value
===========================  ========
cells                        57,201
registers                    9,886
standard-cell area           7,916 um2
macro area                   4,153 um2
SLVT share                   13%
===========================  ========

The plan estimated about 37,000 synthesized cells and 50,000 placed instances
at 4 voices. The count per unit, from unit syntheses, shows where it went:

================================  ============  ============
unit                              cells         registers
================================  ============  ============
16 source engines                 about 34,400  about 5,200
selector and generator            about 3,000
merge queue                       6,721         1,213
each voice                        3,005         462
summation, marker, launch         678
registers, FIFO, register port    about 2,300
================================  ============  ============

The engines dominate. Each holds about 325 registers (parameters, 48-bit
accumulator and period, key, code bits) and its own adders, as the
architecture requires, so the size follows the architecture and not the
voice count.

Decision. The voice count stays at 4, the lowest allowed. Every further voice
adds a template bank and about 3,000 cells and moves the block further from
the planned 50,000 placed instances. The synthesis-inferred clock gating that
would remove about 4,600 enable multiplexers was not taken: it adds about 760
clock gates, which the tree builder balances poorly against the 80 ps skew
target.

Not run: a synthesis at 5 or 6 voices, since both can only be larger.
