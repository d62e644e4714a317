..
   ----------------------------------------------------------------------
   interface.rst  Ports, registers and behaviour seen from outside
   ----------------------------------------------------------------------

==========================================
Coltsfoot-CLI interface specification
==========================================

Coltsfoot-CLI searches one received SRS symbol in each measurement
occasion for UE-to-UE cross-link interference. Tones arrive on an
AXI4-Stream slave, configuration and sequences arrive over APB3, and every
detection leaves as one beat on an AXI4-Stream master. This document gives
everything that can be seen at the ports and in the registers. A testbench
written from it alone must be able to predict every output beat and every
register value.

The instance parameter ``LANES`` sets the number of correlation lanes
(6, 8 and 10 to 15 elaborate, 7 and 9 stop elaboration; built at 15).
Only the ID register, the profile map and the cycle counts below depend
on it.

1. Ports
========

1.1 Port list
-------------

The ports are listed in the following table. All inputs and outputs are
synchronous to the clock given, except the resets, which are asserted
asynchronously and released synchronously inside the block.

============== ===== ====== ================================================
port           dir   clock  function
============== ===== ====== ================================================
clk            in    --     core clock, 1,536 MHz from release 1.2,
                            1,474.56 MHz in releases 1.0 and 1.1
rst_n          in    --     core reset, active low
tone_tdata     in    clk    32 bits, one tone ``{Q[15:0], I[15:0]}``
tone_tvalid    in    clk    AXI4-Stream valid
tone_tready    out   clk    AXI4-Stream ready
tone_tlast     in    clk    last beat of a symbol
report_tdata   out   clk    64-bit report beat
report_tvalid  out   clk    AXI4-Stream valid
report_tready  in    clk    AXI4-Stream ready
report_tlast   out   clk    set on summary beats
pclk           in    --     APB clock, 122.88 MHz, asynchronous to clk
presetn        in    --     APB reset, active low
paddr          in    pclk   byte address, 16 bits
psel           in    pclk   APB3 select
penable        in    pclk   APB3 enable
pwrite         in    pclk   APB3 direction
pwdata         in    pclk   write data
prdata         out   pclk   read data
pready         out   pclk   APB3 ready
pslverr        out   pclk   APB3 error
irq            out   pclk   interrupt, level, active high
scan_in        in    both   16 scan chain inputs
scan_out       out   both   16 scan chain outputs (low in functional mode)
scan_en        in    both   scan shift enable, 0 in functional mode
test_mode      in    --     1 bypasses the reset synchronizers, 0 in
                            functional mode
============== ===== ====== ================================================

Both streams follow AXI4-Stream. A beat transfers on a rising edge of
``clk`` where valid and ready are both high. The block never withdraws
``report_tvalid`` and never changes ``report_tdata`` while a beat waits,
except through ``rst_n``.

1.2 Tone stream
---------------

A symbol is 480 beats in subcarrier order, one tone a beat, with
``tone_tlast`` on beat 479. Beat ``t`` carries tone ``k = t div 4`` of comb
offset ``c = t mod 4``. ``tone_tdata[15:0]`` is the in-phase part and
``tone_tdata[31:16]`` the quadrature part, both two's complement.

A symbol whose ``tone_tlast`` comes on a beat other than 479 is discarded
and counted as one framing error. With ``tone_tlast`` early, the beat after
it starts a new symbol. With beat 479 lacking ``tone_tlast``, the beats up
to and including the next one with ``tone_tlast`` are accepted and
discarded.

``tone_tready`` is high while ENABLE is 1 and one of the two tone buffer
halves is free, and while a symbol is being discarded. It is low during
``rst_n`` and while ENABLE is 0, except while the rest of a partly received
symbol is being discarded (section 4.3). A symbol goes into half 0 when
both halves are free. When an occasion frees a half, ``tone_tready``
(with ENABLE 1) rises no later than the first cycle in which that
occasion's summary beat is valid at the port.

1.3 Report stream
-----------------

Every hit leaves as one hit beat, and every occasion ends with one summary
beat, the only beat with ``report_tlast`` set. The first beat after a
``rst_n`` reset is a summary beat with the RESET flag, so that a packet cut
short by the reset is closed. Bit 63 tells the two kinds apart.
``report_tdata`` and ``report_tlast`` are defined only while
``report_tvalid`` is high, and can be unknown in simulation before the
first beat.

The fields of a hit beat are listed below.

========= ========= ===================================================
bits      field     meaning
========= ========= ===================================================
63        SUMMARY   0
62        DROPPED   1 when the table had no room for the hit
61:58     ENTRY     table entry updated or taken (0 when dropped)
57:56     COMB      comb offset 0 to 3
55:51     GROUP     sequence group 0 to 29
50:47     WINDOW    cyclic-shift window 0 to 11
46:40     DELAY     delay bin of the peak, 0 to 119
39:32     --        0
31:16     FILTERED  float code of the entry's filtered power after the
                    update (0 when dropped)
15:0      PEAK      float code of the peak
========= ========= ===================================================

The fields of a summary beat are listed below.

========= ========= ===================================================
bits      field     meaning
========= ========= ===================================================
63        SUMMARY   1
62        RESET     1 on the beat that follows a ``rst_n`` reset
61        FRAMING   1 when a framing error was counted since the
                    previous summary beat was written into the report
                    buffer
60        EVICTED   from release 1.3.1: 1 when at least one hit of the
                    occasion that the beat closes replaced a table
                    entry (case 3 of section 2.8); 0 otherwise and on
                    the reset beat. 0 in releases 1.0 to 1.3
59:48     --        0
47:32     OCCASION  occasion number, 1 for the first occasion after
                    ``rst_n``, wrapping at 16 bits; 0 on the reset beat
31:16     HITS      hit beats of the occasion, dropped hits included
15:0      DROPS     dropped hits of the occasion
========= ========= ===================================================

FRAMING and EVICTED are taken when the summary beat is written into the
block's report buffer, not when the port hands it over. Several beats can
wait in the buffer while ``report_tready`` is low, and the next occasion
can search meanwhile: a framing error counted or a replacement made then
belongs to the next summary beat. An ``rst_n`` reset clears the eviction
flag, so the first summary after it counts only replacements made after
the reset. The EVICT bit of IRQ_STATUS (section 3.6) is unchanged: it
stays sticky over occasions until software clears it.

2. Search
=========

2.1 Occasion
------------

An occasion starts when ENABLE is 1, no occasion is active, and a tone
buffer half holds a complete symbol. Halves are searched in the order in
which they were filled. At the start, COMB_MASK and the 30 thresholds are
latched, so later writes take effect at the next occasion.

The occasion searches each comb offset whose COMB_MASK bit is set, in
ascending order. A comb offset is searched in ``P = ceil(30/LANES)``
passes, and pass ``p`` covers groups ``p*LANES`` to
``min(30, (p+1)*LANES) - 1``. For every group ``g`` and every delay bin
``d`` from 0 to 119, the correlation is

.. math::

   A_{g,d} = \sum_{k=0}^{119} \mathrm{rot}(X_k, W_{kd}) \cdot \overline{s_{g,k}}

where ``X_k`` is tone ``k`` of the comb, ``W`` is the twiddle of section
2.2, ``rot`` is the rounded rotation of section 2.3 and ``s`` is the
group's base sequence (section 3.4).

An occasion with COMB_MASK equal to 0 searches nothing and sends only its
summary beat. When the occasion ends, its tone buffer half becomes free.

2.2 Twiddle
-----------

The twiddle of tone ``k`` in delay bin ``d`` has phase index
``p = (k*d) mod 120`` and the 12-bit value ``W = C(p) + j*S(p)``. The
quarter-wave table ``T(i)`` for ``i`` from 0 to 30 is
``floor(2047*sin(2*pi*i/120) + 0.5)`` evaluated exactly, which gives the
values below. Note that ``T(10)`` is exactly 1024, where double-precision
arithmetic gives 1023.

.. code-block:: text

   i    0..7    0  107  214  320  426  530  633  734
   i    8..15 833  929 1024 1115 1203 1288 1370 1447
   i   16..23 1521 1591 1656 1717 1773 1824 1870 1911
   i   24..30 1947 1977 2002 2022 2036 2044 2047

With ``p = 30*a + b`` (``b`` from 0 to 29), the parts are as follows.

=== ============ =============
a   S(p)         C(p)
=== ============ =============
0   T(b)         T(30 - b)
1   T(30 - b)    -T(b)
2   -T(b)        -T(30 - b)
3   -T(30 - b)   T(b)
=== ============ =============

2.3 Rotation
------------

Each tone ``X = XI + j*XQ`` (16-bit parts) is multiplied by ``W`` and
rounded half up to 12-bit parts with saturation:

.. code-block:: text

   RI = sat12(floor((XI*C - XQ*S + 2^15) / 2^16))
   RQ = sat12(floor((XI*S + XQ*C + 2^15) / 2^16))

``sat12`` limits a value to the range -2048 to 2047. Because
``|C| + |S|`` is at most 2,894, no part exceeds 1,447 in magnitude, so the
limit never acts and the rotated parts always fit in 12 bits.

2.4 Correlation
---------------

Each rotated tone is multiplied by the conjugate of the group's sequence
element ``s = SI + j*SQ`` (8-bit parts) and summed over the 120 tones of a
bin, exactly, in 28-bit parts:

.. code-block:: text

   AI = sum(RI*SI + RQ*SQ)
   AQ = sum(RQ*SI - RI*SQ)

2.5 Power and float code
------------------------

The power of a bin is ``P = AI^2 + AQ^2``, an exact unsigned integer of at
most 56 bits. It is kept as a 16-bit float code ``{E[5:0], M[9:0]}``:

- ``P = 0`` gives code 0.
- Otherwise ``E`` is the bit position of the leading one plus one, and
  ``M`` holds the ten bits below the leading one, truncated, with zeros
  filled in where fewer than ten exist.

The decoded value of a code is ``D = (1024 + M) * 2^(E - 11)``, which is an
exact integer, and ``D(0) = 0``. Codes order like their decoded values.
For example, ``P = 5`` gives ``E = 3``, ``M = 256`` and ``D = 5``, and
``P = 4095`` gives ``E = 12``, ``M = 1023`` and ``D = 4094``.

2.6 Detection
-------------

For each group ``g`` of a pass, the exact sum ``S_g`` of the decoded values
of its 120 bins is formed. Each of the 12 windows ``w`` covers bins
``10w`` to ``10w + 9``. The window's peak is the bin of the largest code,
the first one where several are equal, and its delay is that bin's index.
The window is a hit when its peak code is not 0 and

.. code-block:: text

   30720 * D(peak) >= T_g * S_g

where ``T_g`` is the group's THRESHOLD register (unsigned 8.8), latched at
the occasion start. This is ``120 * peak >= (T_g/256) * S_g`` multiplied
out, so both sides are exact integers. ``T_g = 0`` makes every window whose
peak is not zero a hit.

2.7 Order of hits
-----------------

Hits are handled, and reported, in this order: comb offsets ascending;
within a comb, passes ascending; within a pass, windows ascending; within
a window, groups ascending. Each hit sees the table as left by the hit
before it.

2.8 Aggressor table
-------------------

The table has 16 entries. Each valid entry holds a key (comb, group,
window), the delay of its last hit, a filtered power ``y`` (56-bit unsigned
integer) and an age. A hit with key ``K``, delay ``d`` and power
``x = D(peak)`` is handled as follows.

1. If a valid entry holds ``K``, its delay becomes ``d`` and
   ``y = y + trunc((x - y) / 4)``, where ``x - y`` is formed exactly and
   the division truncates toward zero.
2. Otherwise, if an entry is free, the lowest-numbered free entry takes
   ``K``, ``d`` and ``y = x``.
3. Otherwise the entry with the smallest ``y`` (the lowest-numbered one
   where several are equal) is replaced by ``K``, ``d`` and ``y = x`` when
   ``x`` is larger than its ``y``. From release 1.1 this sets the EVICT
   bit of IRQ_STATUS (section 3.6).
4. Otherwise the hit is dropped and counted.

In cases 1 to 3 the entry's age becomes 0 and it is marked as hit in this
occasion. FILTERED in the hit beat is the float code of the new ``y``
(formed from ``y`` as ``P`` is in section 2.5).

At the end of each occasion, after its last hit and before its summary
beat, every valid entry whose comb offset was searched in the occasion and
that had no hit in it has its age raised by one (saturating at 15). If
AGE_LIMIT is not 0 and the raised age is at least AGE_LIMIT, the entry is
freed. No other entry is freed. Entries of comb offsets that were not
searched keep their age. Entries of a comb offset that is no longer
searched stay until ``rst_n``, until a hit replaces them (case 3), or,
with AGE_LIMIT not 0, until aging frees them, at the latest once that comb
offset has been searched in AGE_LIMIT occasions without a hit to them.

3. Registers
============

3.1 Access
----------

Registers are 32 bits wide at word addresses. A read of a reserved bit
returns 0 and a write to it is ignored. A write to a read-only register is
ignored and completes without error. An access to an address that the map
does not list completes with PSLVERR, and a read of it returns 0. An
address with ``paddr[1:0]`` not 0 is not mapped.

Every register lives in the ``clk`` domain except IRQ_ENABLE. An access to
any other register is carried into ``clk`` and back by a handshake, so it
takes several ``pclk`` cycles of wait states. While ``rst_n`` is asserted,
and until the ``pclk`` side has seen its release, every access to a
register in the ``clk`` domain completes with PSLVERR, without waiting, and
a read of it returns 0. IRQ_ENABLE can always be accessed.

The bridge leaves its own reset two ``pclk`` cycles after ``presetn`` is
released. An access whose setup phase ends at the first ``pclk`` edge at
which ``presetn`` is high takes up to two more wait states than given
above, and one whose setup phase ends at the next edge up to one more.
Every later access follows the rules above.

3.2 Register map
----------------

The register map is given in the following table. Offsets are byte
addresses.

============== ================ ====== =========== ===========================
offset         name             access reset       fields
============== ================ ====== =========== ===========================
0x0000         ID               RO     see below   [31:16] 0xC011, [15:8]
                                                   passes per comb ``P``,
                                                   [7:0] ``LANES``
0x0004         CONTROL          RW     0x0000_00F0 [0] ENABLE, [7:4]
                                                   COMB_MASK
0x0008         STATUS           RO     0           [0] BUSY (an occasion is
                                                   active), [1] HALF0_FULL,
                                                   [2] HALF1_FULL
0x000C         IRQ_STATUS       RW1C   0           [0] DONE, [1] FRAMING,
                                                   [2] DROP, [3] EVICT
                                                   (from release 1.1)
0x0010         IRQ_ENABLE       RW     0           [3:0], as IRQ_STATUS
                                                   ([2:0] in release 1.0)
0x0014         OCCASIONS        RO     0           [15:0] occasions ended
                                                   since ``rst_n``
0x0018         FRAMING_ERRORS   RO     0           [15:0] framing errors,
                                                   held at 0xFFFF
0x001C         AGE_LIMIT        RW     0x0000_0008 [3:0]
0x0100 + 4g    THRESHOLD[g]     RW     0x0000_0A00 [15:0] ``T_g``, unsigned
                                                   8.8, for g = 0 to 29
0x0400 + 16e   ENTRY_INFO[e]    RO     0           entry ``e`` = 0 to 15, live
0x0404 + 16e   ENTRY_POWER_LO   RO     0           [31:0] ``y[31:0]``, and
               [e]                                 captures the snapshot
0x0408 + 16e   ENTRY_POWER_HI   RO     0           [23:0] snapshot
               [e]                                 ``y[55:32]``
0x040C + 16e   ENTRY_SNAPSHOT   RO     0           snapshot info, laid out
               [e]                                 as ENTRY_INFO
0x2000 +       SEQUENCE[g][k]   RW     unknown     [15:8] ``SQ``, [7:0]
4(128g + k)                                        ``SI``, for g = 0 to 29
                                                   and k = 0 to 119
0x8000 +       PROFILE[q][r][h] RO     unknown     profile codes, q = 0 to 3,
8(256q + r)                                        r = 0 to 255, h = 0 or 1
+ 4h
============== ================ ====== =========== ===========================

The fields of ENTRY_INFO and ENTRY_SNAPSHOT are listed below.

======= ======= ===========================================
bits    field   meaning
======= ======= ===========================================
31      VALID   entry in use
29:28   COMB    key comb offset
24:20   GROUP   key group
19:16   WINDOW  key window
14:8    DELAY   delay bin of the last hit
3:0     AGE     occasions without a hit
======= ======= ===========================================

A free entry, whether never used or freed by aging, reads 0 in ENTRY_INFO
and in ENTRY_POWER_LO, and a snapshot taken from it is 0.

3.3 Filtered power read
-----------------------

A read of ENTRY_POWER_LO[e] returns ``y[31:0]`` of entry ``e`` and, in the
same ``clk`` cycle, copies ``y[55:32]`` and the entry's ENTRY_INFO into one
snapshot, which ENTRY_POWER_HI and ENTRY_SNAPSHOT return at any ``e``
until the next read of an ENTRY_POWER_LO. Software reads LO, then HI and
SNAPSHOT, and so gets a value that is never torn by an update and the key
that it belongs to. A hit that updates the entry in the same cycle as the
read is seen after the read.

3.4 Sequence store
------------------

SEQUENCE[g][k] holds element ``k`` of group ``g``'s base sequence as two
8-bit two's complement parts. Reads and writes are accepted only while no
occasion is active (BUSY = 0). Otherwise the access completes with
PSLVERR, a write has no effect and a read returns 0. Offsets with
``k`` above 119 are not mapped. The store starts unknown, so every element
of every group that a search reads must be written first.

3.5 Profile
-----------

PROFILE holds the codes of the most recent passes, read only while no
occasion is active (otherwise as in section 3.4). Row ``r = 120*f + d``
holds bin ``d`` of the pass whose running number in its occasion, counted
from 0, has parity ``f``. Macro ``q`` holds lanes ``4q`` to ``4q + 3``, and
lane ``l`` of pass ``p`` searched group ``p*LANES + l``. Word ``h = 0``
returns the codes of lanes ``4q`` ([15:0]) and ``4q + 1`` ([31:16]), and
``h = 1`` those of lanes ``4q + 2`` and ``4q + 3``. Rows 240 to 255, lane
codes above ``LANES - 1`` and the codes of a lane whose group
``p*LANES + l`` is 30 or more are unknown. A write is ignored, with
PSLVERR while BUSY is 1 and without error otherwise.

3.6 Interrupts
--------------

Each IRQ_STATUS bit is a sticky level in the ``clk`` domain. DONE is set
when an occasion's summary beat is queued, FRAMING when a framing error is
counted, and DROP when a hit is dropped. From release 1.1, EVICT is set
when a hit replaces a valid entry of the aggressor table (case 3 of
section 2.8), in the ``clk`` cycle in which the entry is written, and
ahead of the hit's report beat. An update (case 1), an allocation
(case 2) and a dropped hit (case 4) leave it unchanged. A write of 1
clears a bit, and an event in the same ``clk`` cycle as the clear wins.
``irq`` is the OR of
the synchronized IRQ_STATUS bits that IRQ_ENABLE selects. It rises within
4 ``pclk`` cycles of the event, and falls within 4 ``pclk`` cycles after
the clearing write completes. A read of IRQ_STATUS returns the ``clk``
domain's value. The RESET beat sets no IRQ_STATUS bit.

DONE and DROP are set, OCCASIONS counts, and BUSY and the half's FULL bit
fall no later than the first cycle in which the beat that reports the
event is valid at the port. FRAMING is set and FRAMING_ERRORS counts at
the first ``clk`` edge after the transfer of the beat that shows the
framing error.

3.7 Revision
------------

From release 1.3, REVISION at 0x0020 identifies the part. BASE (bits
[15:8]) is the base release, 0x13, which only a new base layout changes.
METAL (bits [3:0]) is the metal revision, 0 in release 1.3, which a
metal-only change of the layout raises. Every other bit reads 0, so
release 1.3 reads 0x0000_1300. A write is ignored and completes without
PSLVERR, and a read completes without PSLVERR. The access is carried into
``clk`` and back as for any other ``clk`` register, with the same wait
states, and follows the reset rules of section 3.1.

Release 1.3.1 is metal revision 1 of base release 1.3: METAL reads 1,
so REVISION reads 0x0000_1301.

In releases 1.0 to 1.2, 0x0020 is not mapped, so an access to it
completes with PSLVERR and a read returns 0. Software tells the releases
apart by that PSLVERR, since a METAL field of 0 alone would read like an
unmapped address. The next offset, 0x0024, stays unmapped in every
release.

4. Clocks, resets and sequencing
================================

4.1 Resets
----------

Both resets are active low and must be held for at least 8 ``pclk``
cycles, with both clocks running. The table below states what each reset
alone does.

======== =====================================================================
reset    effect
======== =====================================================================
rst_n    Stops the engine, marks both tone buffer halves empty, clears the
         aggressor table, the report queue, the counters, IRQ_STATUS and every
         register in the ``clk`` domain to its reset value, and holds
         ``tone_tready`` and ``report_tvalid`` low. A beat waiting on
         ``report_tready`` is withdrawn. The sequence store and the profile
         keep their contents. The first report beat after the release is the
         RESET summary beat. APB accesses to ``clk`` registers end with
         PSLVERR until the ``pclk`` side has seen the release.
presetn  Clears the APB bridge, IRQ_ENABLE and IRQ_STATUS, and abandons a
         pending access (its ``clk`` side completes or is dropped without
         effect on later accesses). The engine keeps running, with its
         configuration.
======== =====================================================================

Each reset ends on its own clock. An APB access may start in the first
``pclk`` cycle after ``presetn`` is released. After ``rst_n``, the engine
is disabled until software sets ENABLE.

4.2 Requests that meet
----------------------

The outcome where two requests meet on one resource is given below.

=============================================== ============================================
case                                            outcome
=============================================== ============================================
APB access to SEQUENCE or PROFILE in the cycle  The access wins. The occasion starts in a
in which an occasion would start                later cycle.
APB access to SEQUENCE or PROFILE while BUSY    PSLVERR, no effect, read data 0.
ENTRY read and a hit to the same entry in one   The read sees the entry before the hit.
``clk`` cycle
IRQ_STATUS clear and an event of the same class The bit stays set.
in one ``clk`` cycle
IRQ_STATUS clear of EVICT and a replacement in  EVICT stays set (from release 1.1).
one ``clk`` cycle
IRQ_STATUS clear of EVICT and a replacement of  EVICT is set again by the later replacement
a later hit                                     (from release 1.1).
Replacement in the ``clk`` cycle in which       EVICT is cleared (from release 1.1). The
``rst_n`` or the synchronized ``presetn``       reset wins.
clears IRQ_STATUS
Symbol arriving while another is searched       Written into the free half; searched after
                                                the current occasion. With no half free,
                                                ``tone_tready`` stays low.
SEQUENCE write that meets the assertion of      The write may have taken effect although the
``rst_n``                                       access completes with PSLVERR. Software
                                                rewrites the element after the reset.
Write to CONTROL, THRESHOLD or AGE_LIMIT during Takes effect at the next occasion start
an occasion                                     (ENABLE and AGE_LIMIT: see 4.3 and 2.8).
=============================================== ============================================

4.3 Enable
----------

Setting ENABLE lets occasions start. Clearing it lets the active occasion
finish with its summary beat and starts no other. While ENABLE is 0, a
full half that is not being searched is marked empty, the half of the
finished occasion is marked empty, and a symbol that is partly received is
accepted and discarded through its ``tone_tlast`` before ``tone_tready``
falls. After ENABLE is set again, only symbols whose first beat arrives
after that are searched. AGE_LIMIT is read at each occasion end.

4.4 Throughput
--------------

One pass takes 14,400 ``clk`` cycles (120 bins of 120 tones, with no gap
between bins or passes). The detection of a pass runs while the next pass
correlates. An occasion of ``n`` comb offsets takes at most
``n * P * 14,400 + 900`` cycles from its first correlation cycle to its
summary beat when tones wait and the report stream is always ready.
With ENABLE 1 and the report stream always ready, the summary beat follows
the later of the transfer of the symbol's last beat and the previous
summary beat by at most ``n * P * 14,400 + 900`` cycles.

5. Test
=======

With ``test_mode`` high, the reset synchronizers pass the reset pins
through. With ``scan_en`` high every clock gate is open and the 16 scan
chains shift on both clocks. In functional operation both are held at 0
and ``scan_out`` is 0.
