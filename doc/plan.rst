Rosewood-CLIE plan
==================

Rosewood-CLIE is the cross-link interference estimator of a sub-band full-duplex base-station baseband chip. For
each of eight 100 MHz uplink carriers it accumulates the 8 x 8 antenna covariance over the guard PRBs next to each
downlink edge, fits an exponential decay of log magnitude against PRB distance, and writes a table of interpolated
covariances for every two-PRB uplink group. The interference-rejection combiner reads the table over one port per
carrier. The design is built in ASAP7 for 1.2288 GHz.

The design has two levels. ``clie_part`` is one carrier's estimator, hardened once and placed eight times on the
switched rail VDD_CLI. ``clie_top`` holds the shared logic on the always-on rail VDD: guard-bus ingress and
broadcast, configuration, the register port, the power-control interface with the isolation clamps, and the
eight IRC ports. Ports and registers are defined in the interface document.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - use
   * - clk_core
     - 0.8138 ns (1.2288 GHz, ten times the 122.88 MHz sample clock)
     - all datapaths, both levels
   * - clk_reg
     - 10 ns, asynchronous to clk_core
     - register port, top only
   * - scan_clk
     - 10 ns, asynchronous to clk_core
     - scan shift, every flop

In functional mode (``func``) test_mode and scan_en are 0. In shift mode (``shift``) both are 1, and a clock
multiplexer at the root of each of the top's two trees selects scan_clk. A partition sees only its clk_core pin,
and its own shift mode defines scan_clk on that pin.

Every reset is synchronous and active low, because no ASAP7 scan flop has an asynchronous reset.

Datapath arithmetic
-------------------

The reference model in model/ implements this section bit for bit. ``>>>`` is an arithmetic shift right
(rounding towards minus infinity), ``sat_n`` limits a value to the signed n-bit range, and all values are two's
complement integers.

Covariance products
~~~~~~~~~~~~~~~~~~~

A beat holds x_a = I_a + j Q_a for receive ports a = 0 to 7, each part a signed 16-bit value. For pair p = (a, b)
the product is x_a times the conjugate of x_b:

.. code-block:: text

   re = I_a * I_b + Q_a * Q_b          (33-bit signed, exact)
   im = Q_a * I_b - I_a * Q_b
   re24 = (re + 256) >>> 9             (fits 24 bits: the largest value is 2^22)
   im24 = (im + 256) >>> 9

The MAC computes the four pairs of one quad (pairs 4c to 4c+3) in cycle c of a beat, so one beat takes nine
cycles.

PRB sums and accumulation
~~~~~~~~~~~~~~~~~~~~~~~~~

For each pair a ring of 28-bit sums adds re24 and im24 over the 12 subcarriers of a PRB (at most 12 x 2^22, so
28 bits hold it). At the end of each PRB the 36 sums move to a flush buffer and are added into the accumulation
bank of the PRB's edge. Bank e holds one 64-bit word per pair and guard PRB:

.. code-block:: text

   address = prb * 36 + pair          (0 .. 215)
   word    = { Q[31:0], I[31:0] }
   symbol 0:  word = sext32(sum)
   symbol s>0: word = sat_32(word + sext32(sum))    for I and Q separately

With at most 14 symbols a sum is at most 168 x 2^22, which fits 32 bits. Even the largest symbol count that the
register field holds (15) stays below 2^31, so the saturation is a guard that no legal input reaches.

Each flush is a read-modify-write of 36 words (72 bank cycles), done within the next PRB's 108 cycles. The
last PRB of a slot is flushed in quad order, and from then on the decay fitter's reads have priority on the bank.

Decay fit
~~~~~~~~~

After a slot's last beat the fitter runs once for each pair p and edge e, one quad (four pairs, both edges) at a
time. With n = P_e guard PRBs on the edge and C_r = (I_r, Q_r) the bank word of PRB r:

.. code-block:: text

   m_r  = max(|I_r|, |Q_r|) + (min(|I_r|, |Q_r|) >> 1)          (unsigned, 32 bits)
   L_r  = 0                                       if m_r = 0
        = 256 k + (((m_r << 8) >> k) & 255)        k = position of the leading one of m_r (0 .. 31)

L_r is log2 of the magnitude in unsigned fixed point with 8 fraction bits (13 bits). The slope s_e, in log2
units per PRB with 8 fraction bits, is:

.. code-block:: text

   n = 0:  edge not used
   n = 1:  s_e = - decay_e                          (the configured default decay)
   n >= 2: num = sum over r of (2r - (n-1)) * L_r
           s_e = min(0, (num * R_n) >>> 16)         R_2 = 65536, R_3 = 16384, R_4 = 6554,
                                                    R_5 = 3277,  R_6 = 1872

R_n is 2^16 divided by twice the sum of squared distances from the mean PRB, rounded, so s_e is the
least-squares slope. The slope is limited to no growth. The reference covariance of the edge is the word of its
innermost guard PRB, ref_e = C_(n-1), which lies next to the uplink band.

Interpolation
~~~~~~~~~~~~~

The uplink band holds 2N PRBs in N groups of two. Group g lies at distance d_0 = 2g + 1 PRBs from edge 0's
innermost guard PRB and d_1 = 2(N - 1 - g) + 1 from edge 1's. For each group g, pair p and used edge e:

.. code-block:: text

   u    = -s_e * d_e                       (unsigned, 8 fraction bits)
   mant = 512 - (u & 255)                  (2^-f on [0, 1) to first order, 9 fraction bits)
   v_e  = (ref_e * mant) >>> (9 + min(u >> 8, 31))        for I and Q separately
   sum  = v_0 + v_1                        (only the edges in use; 0 if none)
   out  = sat_16(sum)                                   if shift = 0
        = sat_16((sum + 2^(shift-1)) >>> shift)          otherwise

The output pair (I, Q) of 16 bits each goes into the table word described in the interface document, section
"Table format".

Each interpolation lane computes one pair and group a cycle. The lanes take the values in table-word order,
quad by quad, and within a quad group by group and pair by pair:

.. code-block:: text

   for q in 0 .. 8
     for g in 0 .. N-1
       for j in 0 .. 3
         pair 4q + j of group g

LANES lanes take LANES consecutive values each cycle, so a refresh of 48 groups takes 1,728 / LANES cycles with no
gap. The fitter works one quad ahead of the lanes.

Tables
~~~~~~

Four 256 x 128 banks hold two tables: table A in banks 0 and 1, table B in banks 2 and 3. Groups 0 to 23 of a
table are in its first bank and groups 24 to 47 in its second, at address (g mod 24) x 9 + q. The first table
after reset is written to table A. When a refresh ends, the table just written becomes the one that the reader
serves, and the next refresh writes the other.
