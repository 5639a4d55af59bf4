r01: first synthesis and the choice of NUM_TAGS
===============================================

The first complete RTL (commit 0274c85) was synthesized flat with the
project's flow settings: Yosys with the slang front end, the slow corner,
LVT and SLVT cells, no ABC pre-mapping of adders (``-noabc``, empty adder
map) and ABC timed at 1,250 ps. The count that the sign-off size check
uses is the synthesized cells without buffers and ties, macros included.

.. list-table::
   :header-rows: 1

   * - ``NUM_TAGS``
     - cells
     - buffers and ties
     - logic cells
     - area (um2)
   * - 64
     - 56,738
     - 4,913
     - 51,825
     - 12,082
   * - 52
     - 54,973
     - 4,689
     - 50,284
     -
   * - 32
     - 50,801
     - 4,241
     - 46,560
     - 11,346

Each tag costs about 165 logic cells (tag-table entry, free list and wake
logic), so 50 tags would have come nearest 50,000 on this RTL. The picker
was then reworked (r04) and grew by about 2,900 cells, which moved the
choice to the bottom of the range. r04 gives the later counts and why
``NUM_TAGS`` stays at 64 for now.

Unchecked: synthesis with other ABC scripts; the count after placement.
