000: first synthesis and the span width
=======================================

The first full synthesis took the complete RTL at the planned span width
(``SPAN_PX`` = 8) and counted 69,080 cells, of them 18,709 registers, for a
cell area of 26,949 um2 with the macros. The plan expected about 50,000 cells
and 12,000 flops. The same netlist was placed on the planned core of
240 x 171 um with an early version of the flow. Its timing was already close:
clk_core missed by 18.4 ps in three multiplier product bits, clk_fab had
918.5 ps to spare and the compositor loop 51.1 ps.

Two changes followed, each synthesized on its own.

Tables
------

Synthesizing the units alone showed the geometry unit at 35,506 cells, 16,599
of them in the double-buffered per-strip tables, which held 24 column-mask
bits for every active entry. A primitive's columns are one contiguous run, so
each entry now holds its first and last column and the column mask is formed
when the rasterizer reads it. The tables fell to 8,363 cells alone, but the
whole block only from 69,579 to 67,497 cells, because synthesis had already
turned most of the old per-bit write enables into clock gates.

Span width
----------

The plan sets ``SPAN_PX`` after this synthesis so that the block comes
nearest 50,000 cells, within 6 to 16. The sample tests, the blend lanes and the
popcounts scale with it, so the smallest setting, 6, is the one that comes
nearest. Six pixels do not divide a 64-pixel column, so each column is walked
as ten spans of 6 pixels and one of 4, and a packer assembles the spans into
the unchanged 256-bit ring words.

==========================  ===============  ===============
raster_back alone           ``SPAN_PX`` = 8  ``SPAN_PX`` = 6
==========================  ===============  ===============
sample_array                25,975           21,903
compositor                  10,691           7,965
ring_packer                 none             1,669
total                       49,412           44,388
==========================  ===============  ===============

The sample array shrinks by less than a quarter because its per-edge work
(the span-origin products and the 32 sample offsets) does not depend on the
span width.

=======================================  ===========  =========  ===========
Whole block                              cells        registers  strip_cycles
=======================================  ===========  =========  ===========
first synthesis, ``SPAN_PX`` = 8         69,080       18,709     5,188
column-run tables                        67,497       17,494     not run
column-run tables, ``SPAN_PX`` = 6       63,546       17,451     6,343
=======================================  ===========  =========  ===========

The bench was not run for its figure at the middle step. The bench strip's raster cycles rise from 3,072 to 4,224, and the strip now
takes 6,343 cycles from acceptance to its first pixel word, against the
8,000-cycle budget. Every expected pixel word is byte-identical at both
widths, and the compositor still takes one primitive per span per cycle.

The block stays about 27% above the planned 50,000 cells. The estimate
counted neither the registers of the SRAM wrappers (every macro input and
output is registered) nor the pipeline registers of the sample array and the
transform. No function was padded or cut to move the count.

The registers also break the scan plan: 16,397 flops on clk_core do not fit
22 chains of at most 600. That is taken up in run 002.
