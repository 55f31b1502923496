Lane count
==========

The plan keeps the LANES value whose placed count, without fill and taps, is nearest 48,000, and places the neighbouring legal value as well. Only eight lanes are built so far.

=======  ===================  ================  ===========================================
LANES    Synthesized cells    Placed cells      Source
=======  ===================  ================  ===========================================
8        57,393               59,117            ``make place`` (``place_timing.rst``)
6        not built            not built         reader and store have no word rotation yet
12       not built            not built         line buffers assume two lane cycles a word
=======  ===================  ================  ===========================================

Eight lanes already place 11,000 cells above the 48,000 of the requirements. The lane array is about 19,000 of the synthesized cells, so six lanes would come near 54,000, which is closer to 48,000. The choice of LANES therefore stays open. Six lanes need the reader to turn three store words into four lane cycles and bring real overruns (576 edges an event), and neither the reader nor the store does this yet.
