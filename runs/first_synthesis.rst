======================================
First synthesis and the decoder count
======================================

The plan sizes the engine at about 24,000 cells with four decoders and allows
three to six once the first synthesis has been counted. We synthesized the
engine at 0.980 ns with the flow's synthesis script, with every register kept
under its own name, and counted the cells of the whole engine (macros
excluded).

.. csv-table::
   :header: "Decoders", "Cells", "Registers", "Difference from 24,000"

   "3", "24,798", "5,053", "+798 (+3.3%)"
   "4", "27,036", "5,414", "+3,036 (+12.7%)"
   "5", "29,150", "5,792", "+5,150 (+21.5%)"

Each decoder with its result lane costs about 2,100 to 2,200 cells. The
count with three decoders is nearest the plan, so the engine is built with
three (``NUM_DECODERS`` in ``fec_pkg``). It stays 798 cells (3.3%) over the
estimate. The registers that synthesis must keep for the register-level
proofs (``set_register_policy keep``) account for about 5% of the cells, and
the 48 generator sums, the 16 block ages and the result FIFO are larger than
the plan allowed for.

Three decoders shorten each group's issue from 4 to 6 cycles, so a sweep of
the window takes longer and each codeword is decoded fewer times in its live
window (*Massasauga-FEC specification*, section Decodes per codeword).

The top's own logic synthesized to 11,565 cells at first and 12,220 cells
after the threshold compare was pipelined (commit 0fe6d12), 1.8% over its
estimate of 12,000.

Counts at commit 0fe6d12 with ``NUM_DECODERS`` set to 3, 4 and 5 in turn.
Cell counts move by a few percent with synthesis settings, so the
specification's size limit (twice the estimate) is far from binding.
