First synthesis
===============

The first synthesis of the full RTL, four shards with their 24 macros,
at the slow corner with LVT and RVT cells, decided the shard count.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells after synthesis
     - 37,837
   * - registers
     - 11,572
   * - clock gates
     - 52
   * - standard-cell area
     - 5,444 um2
   * - instances after placement (cells, repair buffers, taps, macros)
     - 48,560
   * - estimated setup miss at 1,000 ps
     - 26 ps

Four shards give 48,560 placed instances against the specification's
estimate of about 50,000. Three shards would give about 37,000, so
``SHARDS`` stays 4.

The CRC of the hash unit first came out as a chain about 40 gates deep and
517 ps short of the period, because the unrolled shift register is read as
a series of XORs. Synthesis now rebuilds parity trees (``-rebuild
parities`` in the synthesis script), and the path met with margin. The
register count is lower than the plan's 14,000 because the S1 register
holds an operation from R+1 to R+3, so the shard has no separate S2 and S3
registers.
