Interface of the latency equalizer
==================================

The latency equalizer (``leq``) gives every search key one result at a fixed,
programmed latency, whatever the latency of the six memories that answer it.
This document states what is seen at its ports and registers. It is written so
that you can verify the block from it alone. Times are in core cycles of
``core_clk`` (0.9375 ns) unless a unit is given. Cycle *t* is the cycle that
begins at rising edge *t* of ``core_clk``.

Ports
-----

Every port is a scalar or a packed vector. Inputs are sampled and outputs
change on the rising edge of the clock in the last column.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     - 
     - core clock, 937.5 ps
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``cfg_clk``
     - in
     - 1
     - 
     - register clock, ``core_clk`` / 2, rising edges aligned with ``core_clk``
   * - ``cfg_rst_n``
     - in
     - 1
     - async
     - register and AXI4-Lite reset, active low
   * - ``qdr_rclk0``, ``qdr_rclk1``, ``rld_rclk0``, ``rld_rclk1``
     - in
     - 1
     - 
     - lane clocks, 1.875 ns, asynchronous to every other clock
   * - ``qdr_rst_n0``, ``qdr_rst_n1``, ``rld_rst_n0``, ``rld_rst_n1``
     - in
     - 1
     - async
     - lane resets, active low
   * - ``req_valid``
     - in
     - 1
     - ``core_clk``
     - a key is offered
   * - ``req_ready``
     - out
     - 1
     - ``core_clk``
     - the block takes the key offered in this cycle
   * - ``req_key``
     - in
     - 24
     - ``core_clk``
     - key ID
   * - ``req_mask``
     - in
     - 6
     - ``core_clk``
     - sources that will return a word for this key
   * - ``res_valid``
     - out
     - 1
     - ``core_clk``
     - a result is on ``res_*``
   * - ``res_key``
     - out
     - 24
     - ``core_clk``
     - key ID of the result
   * - ``res_data``
     - out
     - 128
     - ``core_clk``
     - data of the lowest-numbered hitting source, zero when none hits
   * - ``res_hit``, ``res_perr``, ``res_miss``
     - out
     - 6 each
     - ``core_clk``
     - per source: hit, parity error, missing return
   * - ``qdr_rvalid0``, ``qdr_rvalid1``, ``rld_rvalid0``, ``rld_rvalid1``
     - in
     - 1
     - own rclk
     - a lane word is present
   * - ``qdr_rdata0``, ``qdr_rdata1``, ``rld_rdata0``, ``rld_rdata1``
     - in
     - 144
     - own rclk
     - lane word
   * - ``tbl_valid0``, ``tbl_valid1``
     - in
     - 1
     - ``core_clk``
     - a table word is present
   * - ``tbl_data0``, ``tbl_data1``
     - in
     - 144
     - ``core_clk``
     - table word
   * - ``axil_aw*``, ``axil_w*``, ``axil_b*``, ``axil_ar*``, ``axil_r*``
     - 
     - 
     - ``cfg_clk``
     - AXI4-Lite slave, 8-bit byte address, 32-bit data (see Registers)
   * - ``scan_en``
     - in
     - 1
     - test
     - scan shift enable; also opens every clock gate
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8 each
     - test
     - scan chains (see Scan)

The AXI4-Lite ports are ``axil_awvalid``, ``axil_awready``,
``axil_awaddr[7:0]``, ``axil_wvalid``, ``axil_wready``, ``axil_wdata[31:0]``,
``axil_wstrb[3:0]``, ``axil_bvalid``, ``axil_bready``, ``axil_bresp[1:0]``,
``axil_arvalid``, ``axil_arready``, ``axil_araddr[7:0]``, ``axil_rvalid``,
``axil_rready``, ``axil_rdata[31:0]`` and ``axil_rresp[1:0]``. There is no
``axil_awprot`` or ``axil_arprot``.

Sources and words
-----------------

A source is named by its bit in ``req_mask`` and in ``res_hit``, ``res_perr``
and ``res_miss``.

.. list-table::
   :header-rows: 1

   * - Bit
     - Source
     - Input ports
   * - 0
     - QDR-IV lane 0
     - ``qdr_rclk0``, ``qdr_rvalid0``, ``qdr_rdata0``
   * - 1
     - QDR-IV lane 1
     - ``qdr_rclk1``, ``qdr_rvalid1``, ``qdr_rdata1``
   * - 2
     - RLDRAM3 lane 0
     - ``rld_rclk0``, ``rld_rvalid0``, ``rld_rdata0``
   * - 3
     - RLDRAM3 lane 1
     - ``rld_rclk1``, ``rld_rvalid1``, ``rld_rdata1``
   * - 4
     - table port 0
     - ``tbl_valid0``, ``tbl_data0``
   * - 5
     - table port 1
     - ``tbl_valid1``, ``tbl_data1``

A word has 144 bits. Bits 127:0 are data. Bit 128+i is the even parity of
byte i (bits 8i+7:8i), so the nine bits together hold an even number of ones.
A word is good when all 16 bytes pass.

A lane delivers at most one word per rising edge of its rclk, when its
``rvalid`` is high. A table port delivers at most one word per core cycle.

Normal operation
----------------

Intake
~~~~~~

A key is accepted at the rising edge of ``core_clk`` where ``req_valid`` and
``req_ready`` are both high. Call that edge *t*. ``req_ready`` comes straight
from a flop, so it never depends on ``req_valid`` in the same cycle. The key
takes the next of 128 slots in ring order. While the block runs normally
``req_ready`` stays high, so one key per cycle is taken without a gap.

The key's result is driven on ``res_*`` with ``res_valid`` high in cycle
*t* + L, where L is the applied latency (16 to 120, 64 after reset). L is
therefore the port-to-port latency: a receiver samples the result at edge
*t* + L + 1. Every accepted key gets exactly one result, in the order of
acceptance, unless ``core_rst_n`` is asserted in between. In every cycle
without a result ``res_valid`` and every other ``res_*`` bit are 0.

The slot's due cycle is *t* + L - 5. In that cycle the release decides, for
each source, whether the slot has its return. The five cycles that follow read
the banks, check parity and merge the result.

Returns
~~~~~~~

Each source returns one word for every key that names it, in key order, and
returns nothing for a key that does not name it. Returns carry no tag. The
k-th return of a source therefore belongs to the k-th key that named it since
the source last joined (see Drain points).

A lane return must not reach the pins earlier than 2 core cycles after its
key was accepted, and a table word must be sampled at edge *t* + 1 or later.
A return should reach the pins in time for the due cycle (see Deadlines). A
return may arrive late, and it is then dropped and counted. For the rules at
drain points and resets to hold, every return must reach the pins within
RET_MAX = 240 core cycles of the acceptance of its key.

Result
~~~~~~

For a key with mask M, in its result cycle:

.. list-table::
   :header-rows: 1

   * - Output
     - Value
   * - ``res_key``
     - the key ID
   * - ``res_hit[s]``
     - M[s], and the return of s was in time, and the word is good
   * - ``res_perr[s]``
     - M[s], and the return of s was in time, and the word fails parity
   * - ``res_miss[s]``
     - M[s], and no return of s was in time (late, missing, or the source is disabled or out)
   * - ``res_data``
     - bits 127:0 of the lowest-numbered source with ``res_hit`` set, zero when none is set

For every source, exactly one of ``res_hit[s]``, ``res_perr[s]`` and
``res_miss[s]`` is 1 when M[s] is 1, and all three are 0 when M[s] is 0. A key
with a mask of zero is accepted and gets a result with all three vectors and
``res_data`` at 0.

There is no backpressure on the result.

Deadlines
~~~~~~~~~

A return takes its slot in the cycle after it has been registered inside the
block, and the macro write follows two edges later. The release decides in
the due cycle whether each slot has its returns, so a return is in time when
it takes its slot in the due cycle - 1 or earlier.

Table ports are synchronous to ``core_clk``, so their deadline is exact. A
word sampled at edge *c* takes its slot in cycle *c*. It is in time for a slot
whose due cycle is *c* + 1 or later, and late for a slot whose due cycle is
*c* or earlier.

Lane words cross from their rclk into ``core_clk``, so their deadline has a
window. Let *T* be the time of the rclk edge that captures the word, and *D*
the start of the due cycle of its slot.

* If *T* is at most *D* - 8 core periods (7.5 ns), the word is in time.
* If *T* is at or after *D* - 2 core periods (1.875 ns), the word is late.
* Between these, either outcome is correct, and the counters agree with the
  result.

The first bound follows from the specification's figure of 9 core cycles from
lane pin to bank write, of which the last two are the write register and the
macro write. The worst case of the lane path is 7.9 cycles: the lane tree,
the Gray write pointer at the first synchronizer flop within 0.6 ns, one
missed core edge, the second synchronizer flop, the read into the core read
flop (where the word takes its slot), the bank write register and the macro
write. The second bound is the shortest path: the pointer cannot reach the
second synchronizer flop before the second core edge after *T*.

Late returns and the owed count
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each source keeps an owed count: the number of released slots that named the
source and never got their return. When the release passes a slot that names
the source and has no return, the count goes up by one. A return that arrives
while the count is above zero belongs to a slot that has been released. It is
dropped, counted in ``LATE[s]``, and the count goes down by one.

A return that is to be written into a slot in the very cycle in which the
release passes that slot is late too. It is dropped and counted in
``LATE[s]``, and it cancels that release's increment, so the owed count stays
as it was. The key reports ``res_miss[s]``.

A return that arrives when the source has no slot waiting for it and its owed
count is 0 is unexpected. It is dropped and counted in ``UNEXP[s]``.

Worst arrival slack
~~~~~~~~~~~~~~~~~~~

When a slot is released, each source whose return was in time gives an
arrival slack: the due cycle minus the core cycle in which the return took its
slot, modulo 256. The smallest slack of an in-time return is therefore 1. A
return with a parity error gives a slack too. ``SLACK[s]`` holds the least slack of source
s since it was last read.

Settings and drain points
-------------------------

``LATENCY`` and ``SRC_EN`` are written over AXI4-Lite. The core applies them
only at a drain point, a cycle in which no slot is in use. A write to either
register makes a change pending, and a write of ``SRC_EN`` with its present
value still forces a drain point. While a change is pending ``req_ready`` is
low and the keys in flight are released as usual.

For a write that takes effect at edge *w*, ``req_ready`` is low from cycle
*w* + 2 at the latest (from *w* + 1 when the value written differs from the
applied one). Every key accepted before it falls runs at the old settings.
The drain point is the first cycle in which no slot is in use and no wait
runs, counting from cycle *w* + 2 or from the cycle of the last of those
keys' results, whichever is later. ``req_ready`` rises in the next cycle
unless a source joins or a later write is still pending.

At a drain point:

* The core applies ``LATENCY`` and ``SRC_EN``.
* A source that stays enabled and running keeps its owed count, so a late
  return still in flight for a key released before the drain point is dropped.
* A source that joins, because it is newly enabled or rejoins after a lane
  reset, starts with an owed count of 0. The core then keeps ``req_ready`` low
  for JOIN_WAIT = 256 core cycles, and for a lane also until the lane's write
  side reports, through a synchronizer, that its enable has arrived and its
  reset has ended. The report is made on the lane's clock, so a lane whose
  clock stops after it has reported is not waited for. Returns of the joining
  source in that time are dropped as unexpected.
* A disabled source has its input ignored, and every key that names it
  reports ``res_miss[s]``. A disabled table port's words are dropped and
  counted in ``UNEXP[s]``. A disabled lane has its clock gated, so its words
  are not captured and not counted. Before the gate closes, the lane still
  captures words at up to two rclk edges after the drain point (three when
  the synchronizer of the enable resolves late). Every word that it has
  captured, those already in its buffer included, is counted in
  ``UNEXP[s]``.

JOIN_WAIT covers RET_MAX and the lane path, so no return of a key accepted
before the join can be taken for a key accepted after it. No drain point is
taken while JOIN_WAIT or RESET_WAIT runs, so a wait is never cut short, and a
change written during a wait is applied at the first drain point after it.
A drain point can be taken after JOIN_WAIT while a joining lane still waits
for its write side. A lane that a drain point disables, or that a lane reset
takes out, is no longer waited for, and an out lane rejoins at the next drain
point after its reset ends.

Resets
------

Every reset pin is active low and asserted asynchronously. In its own domain,
each passes through a reset synchronizer (asserted at once, released after two
flops) and then through two plain flops, so that both edges reach the logic
synchronously. The ready flop of a port is cleared by the first plain flop and
the logic behind the port by the second, one cycle later. A transfer taken at
the edge that still saw ready high is therefore handled by running logic, and
no port accepts a transfer while the logic behind it is in reset.

Minimum length
~~~~~~~~~~~~~~

Every reset pin must be held low for at least 20 core cycles (18.75 ns, which
is 10 cycles of the 1.875 ns clocks), with every clock running. That covers the
synchronizer and the two plain flops in the slowest domain, plus the lane's
clock gate, which opens during a lane reset.

Each reset alone
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``core_rst_n``
     - Frees every slot, clears the owed counts, the counters and the slack
       minima, and flushes both sides of every lane buffer (the lane's write
       side is reset by ``core_rst_n`` as well as its own reset). Keys accepted
       before it get no result, and ``res_valid`` is 0 from the cycle after the
       first plain flop asserts. After the release, ``req_ready`` stays low for
       RESET_WAIT = 256 core cycles, so that every return still in flight
       arrives and is dropped as unexpected. The core then applies ``LATENCY``
       and ``SRC_EN`` as they stand. ``req_ready`` is high from ``core_clk``
       edge *r* + 260, where *r* is the first edge at which ``core_rst_n`` is
       high, unless a lane or a write that takes effect at edge *r* + 258
       delays it (see *STATUS in a core reset*).
   * - ``cfg_rst_n``
     - Returns ``LATENCY`` and ``SRC_EN`` to 64 and 0x3F. The AXI4-Lite ports
       accept nothing during it, and the AXI master must be reset with it. The
       core keeps the settings that it has applied. If the defaults differ from
       them, a change becomes pending and is applied at the next drain point.
       A change already pending stays pending. The counters and slack minima
       are not cleared.
   * - a lane reset
     - Flushes both sides of that lane's buffer and takes the source out from
       the third ``core_clk`` edge after the fall. From that edge on its
       returns are dropped, ``STATUS`` shows it as out, and every key whose
       due cycle begins at that edge or later reports ``res_miss[s]``. Its
       owed count is cleared. The lane captures no word while the reset is
       asserted, nor at the first four rclk edges at which the pin is high
       again. From the fifth such edge its words are captured and, until the
       source rejoins, counted in ``UNEXP[s]``. The source rejoins at the
       first drain point whose cycle begins at or after the fourth
       ``core_clk`` edge at which the pin is high. Software forces one by
       writing ``SRC_EN``, and ``STATUS`` shows the source as out until then.

Resets together act as each alone. A lane reset that ends while
``core_rst_n`` is still low adds nothing to the core reset, and the source is
taken in with the others at the drain point that ends RESET_WAIT.

STATUS in a core reset
~~~~~~~~~~~~~~~~~~~~~~

From the third ``core_clk`` edge after ``core_rst_n`` falls until the drain
point that ends RESET_WAIT, ``STATUS`` holds the values below. A read taken at
the second edge after the fall or later returns them (see the read timing
under Registers), and a read that samples an earlier edge returns the fields as
they were before the reset.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Value
   * - 0
     - change pending
     - 1
   * - 1
     - ``req_ready``
     - 0, from the second edge after the fall
   * - 7:2
     - sources out
     - 0, but a lane reset that asserts during RESET_WAIT sets its bit as a
       lane reset alone does
   * - 13:8
     - applied enables
     - 0x3F
   * - 22:16
     - applied latency
     - 64

Bit 15 (``ERR``, from release 1.4) follows the counters as *ERR, from release
1.4* states. Bits 7:2 read 0 also for a lane that was out before the core reset
or whose own reset ends before ``core_rst_n`` rises, because the drain point
that ends RESET_WAIT takes every source in. A lane whose own reset is still
asserted when ``core_rst_n`` rises is the exception. Its bit reads 1 from the
fifth ``core_clk`` edge after the rise.

A lane whose reset pin rises before ``core_clk`` edge *r* + 256 (*r* as for
RESET_WAIT) is taken in at the drain point that ends RESET_WAIT, and
``req_ready`` then rises by edge *r* + 268, once that lane's write side
reports (see Settings and drain points). A lane whose pin rises later stays
out as after a lane reset alone. A rise close to edge *r* + 256 can give
either outcome.

The drain point that ends RESET_WAIT is cycle *r* + 259. It clears bit 0
and loads bits 13:8 and 22:16 from ``SRC_EN`` and ``LATENCY`` as they stand in
that cycle, so with every write that takes effect at edge *r* + 259 or
earlier, at ``core_clk`` edge *r* + 260, at which ``req_ready`` rises unless
a lane delays it. A write that takes effect at edge *r* + 258 or later also
makes a change pending as in Settings and drain points, with the values loaded
at *r* + 260 as the applied ones. One at *r* + 258 keeps bit 0 set at edge
*r* + 260 and delays the rise of ``req_ready`` to edge *r* + 261. One at
*r* + 259 takes ``req_ready`` low again from cycle *r* + 261, so that a rise
at edge *r* + 260 lasts one cycle, and the key taken at edge *r* + 261 runs at
the values loaded at *r* + 260. Every key runs at the settings applied when it
was taken, and every write is applied. A read that shows the register as it
stood after edge *r* + 260 returns bits 1:0 as 10, as 01 after a write that
takes effect at edge *r* + 258, or as 00 while a lane alone delays
``req_ready``. One that shows it after the edge before returns 01.

Registers
---------

Registers are 32 bits wide at word addresses. Bits not listed read as 0. A
read or write of an address not listed, or with bits 1:0 not zero, gives
SLVERR (2) and changes nothing. Release 1.1 adds ``ERRORS`` at 0x0C (see
*ERRORS, from release 1.1* below); in release 1.0 that address is not listed
and answers SLVERR to a read or a write. So does a write of ``LATENCY`` whose bits 6:0
lie outside 16 to 120 (bits 31:7 are ignored). Every other access gives OKAY
(0). ``LATENCY`` and ``SRC_EN`` take their fields from byte lane 0: with
``axil_wstrb[0]`` at 0 the register keeps its value, but the write still
forces a drain point. The range check applies to the value written, so such
a write of ``LATENCY`` gives OKAY whatever its bits 6:0 hold. A write to a
counter clears it whatever its data and strobes. Writes to ``STATUS``,
``ERRORS`` (release 1.1) and ``SLACK[s]`` give OKAY and change nothing.

Register timing is counted in ``core_clk`` edges, as cycles are, and
``cfg_clk`` rises at every second one. A read whose address is taken at
``cfg_clk`` edge *c* returns the register as it stood after ``core_clk`` edge
*c* + 1, the edge between *c* and the next ``cfg_clk`` edge. ``axil_rvalid``
rises with the data at that next ``cfg_clk`` edge, *c* + 2. ``STATUS`` bit 1
therefore reads the ``req_ready`` output of cycle *c* + 1. ``LATENCY`` and
``SRC_EN`` change only at ``cfg_clk`` edges, so a read taken at the edge at
which a write to them takes effect returns the written value. ``axil_rdata``
is defined only while ``axil_rvalid`` is high, and may hold any value while it
is low. A write takes effect one ``cfg_clk`` cycle after both its address and
data have been taken, and ``axil_bvalid`` rises with it. Out of reset, each
ready is high while no transfer on its channel awaits a response, and low
from its handshake until the response handshake completes.

The slave has one read and one write outstanding at most. The address and data
of a write may arrive in either order, and the write takes effect when both
have been taken. Reads and writes are independent.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``LATENCY``
     - read-write
     - 64
     - [6:0] latency L in core cycles, 16 to 120; applied at the next drain point
   * - 0x04
     - ``SRC_EN``
     - read-write
     - 0x3F
     - [5:0] source enables; every write forces a drain point
   * - 0x08
     - ``STATUS``
     - read-only
     - 
     - [0] change pending, [1] ``req_ready``, [7:2] sources out, [13:8]
       applied enables, [15] ``ERR`` (from release 1.4), [22:16] applied
       latency
   * - 0x0C
     - ``ERRORS`` (from release 1.1)
     - read-only
     - 0
     - [27:0] bit n is 1 while error counter n is nonzero; [31:28] read 0
   * - 0x10 + 4s
     - ``SLACK[s]``
     - read, clears
     - 0xFF
     - [7:0] least arrival slack of source s since the last read; 0xFF when
       there was none
   * - 0x40 + 16s
     - ``PERR[s]``
     - read, write clears
     - 0
     - [15:0] in-time returns of s with a parity error (the keys that report
       ``res_perr[s]``)
   * - 0x44 + 16s
     - ``LATE[s]``
     - read, write clears
     - 0
     - [15:0] late returns of s, dropped
   * - 0x48 + 16s
     - ``MISS[s]``
     - read, write clears
     - 0
     - [15:0] keys released that named s without its return
   * - 0x4C + 16s
     - ``UNEXP[s]``
     - read, write clears
     - 0
     - [15:0] returns of s dropped with no slot waiting
   * - 0xA0 + 4n
     - ``OVFL[n]``
     - read, write clears
     - 0
     - [15:0] words of lane n dropped at a full buffer

s is the source number (0 to 5) and n the lane number (0 to 3). Every
counter saturates at 0xFFFF. The counters and slack minima belong to the core
and are cleared by ``core_rst_n``, not by ``cfg_rst_n``. A counter write
clears the counter one core edge after the write takes effect, and an event
in that cycle is counted after the clear. A read and a write of the same
counter in flight together have no defined order.

A slack enters the minimum at the edge that begins its key's result cycle. A
read of ``SLACK[s]`` whose address is taken at ``cfg_clk`` edge *c* therefore
returns the least slack of the results up to cycle *c* + 1. It clears the
minimum at core edge *c* + 2, which loads its read data, and the result of
cycle *c* + 2 starts the new minimum. If ``cfg_rst_n`` falls before edge
*c* + 2, the read is cut off and does not clear the minimum, which keeps every
slack, that of cycle *c* + 2 included. If it falls after edge *c* + 2, the
read has cleared the minimum, even if its response is then lost. A fall close
to that edge can give either outcome.

ERRORS, from release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~

``ERRORS`` (0x0C, read-only) tells software which of the 28 error counters to
read, in one access. Bit n is 1 while error counter n is nonzero. The counters
are numbered as their words are: for source s (0 to 5), bit 4s is ``PERR[s]``,
bit 4s + 1 ``LATE[s]``, bit 4s + 2 ``MISS[s]`` and bit 4s + 3 ``UNEXP[s]``;
bit 24 + n is ``OVFL[n]`` for lane n (0 to 3). Bits 31:28 read 0. So counter n
sits at byte address 0x40 + 4n and its flag at bit n.

``ERRORS`` is sampled from the counters in the same way and in the same cycle
as a counter read: a read of ``ERRORS`` taken at ``cfg_clk`` edge *c* returns,
in bit n, 1 exactly when a read of counter n taken at edge *c* would return a
nonzero value. A bit is therefore set by its counter's first event (a
saturated counter stays nonzero) and cleared by that counter's clear, with the
timing that the counter read has. A read gives OKAY. A write gives OKAY and
changes nothing: no counter is cleared and no drain point is forced.

Release 1.0 does not have ``ERRORS``: a read or a write of 0x0C gives SLVERR
(2) and changes nothing, and its read data is 0. Nothing else at the ports or
registers differs between the two releases.

ERR, from release 1.4
~~~~~~~~~~~~~~~~~~~~~

``STATUS`` bit 15, ``ERR``, lets software that polls ``STATUS`` learn in the
same access whether any error counter has counted. A read of ``STATUS`` taken
at ``cfg_clk`` edge *c* returns ``ERR`` = 1 exactly when a read of ``ERRORS``
taken at edge *c* would return a nonzero value, that is, when a read of at
least one of the 28 error counters taken at edge *c* would return a nonzero
value. ``ERR`` is therefore sampled from the counters in the same way and in
the same cycle as a counter read (*ERRORS, from release 1.1* above). Any
counter's first event sets it, and it stays set while any counter is
nonzero, saturated counters included. The clear of the last nonzero counter
clears it, unless an event is counted in that clear's cycle, which is counted
after the clear (Registers above).

``ERR`` has no state of its own, so its reset behaviour is the counters':

* ``core_rst_n`` clears every counter, so ``ERR`` reads 0 whenever a read
  of every counter would, during the reset and after it, until a counter
  counts an event. With no error counted since the reset ended, a ``STATUS``
  read in the first ``cfg_clk`` cycle after it returns ``ERR`` = 0. Note that
  returns still in flight when the reset asserts arrive during RESET_WAIT and
  are counted in ``UNEXP[s]``, so after a reset with traffic ``ERR`` is
  usually set again before ``req_ready`` rises.
* ``cfg_rst_n`` clears no counter, so the first ``STATUS`` read accepted after
  it ends returns ``ERR`` = 1 exactly when a read of some counter would return
  a nonzero value.
* A lane reset clears no counter either, so ``ERR`` stays set while any
  counter is nonzero. The reset itself can set it: keys that name the source
  while it is out count in ``MISS[s]``, and its words that arrive after the
  reset ends and before it rejoins count in ``UNEXP[s]`` (Resets above).

A ``STATUS`` read in flight together with a counter write that clears the
last nonzero counter has no defined order, as for a read and a write of the
same counter: the read returns 1 or 0. A ``STATUS`` read in flight together
with a counter's first event returns 1 if a read of that counter taken at the
same edge would return a nonzero value, and 0 otherwise.

Writes to ``STATUS`` still give OKAY and change nothing, and ``ERRORS`` and
the counters behave as in release 1.1. In releases 1.0 to 1.3 and 1.7,
``STATUS`` bit 15 reads 0.

OVFL in release 1.2
~~~~~~~~~~~~~~~~~~~

In releases 1.2 and 1.7, the depth-4 parts, each lane passes its dropped
words to the core through a one-bit toggle that flips at most at every second
lane clock edge. A drop that cannot flip the toggle at its own edge waits on
the lane side, and the waiting drops flip it one at a time, at every second
lane edge. Up to 7 drops can wait.

``OVFL[n]`` counts every word that lane n drops while ``core_clk`` runs and
every lane clock period is longer than 469 ps (half a core period). Each level
of the toggle then lasts two lane periods, longer than one core period, and
the core sees every flip. The core also reads a full buffer at least once in
every two lane periods. A lane then drops words on at most 4 successive
edges, at most 2 drops wait, and none is lost. The count is complete 4 lane
periods and 4 core cycles after the lane's last drop. At the lane clock of
1.875 ns a buffer of four entries never overflows.

Beyond these conditions ``OVFL[n]`` counts fewer words than the lane drops:

.. list-table::
   :header-rows: 1

   * - Case
     - Words not counted
   * - 7 drops wait and a word is dropped at the edge after a flip
     - that word. From an empty wait, a run of N drops on successive lane
       edges fills the wait at the 14th drop and loses every second drop
       from the 16th, so floor((N - 14) / 2) words are lost when N is 16 or
       more.
   * - a lane clock period of 469 ps or less
     - two flips between the same two ``core_clk`` edges, which cancel
   * - ``core_clk`` stopped while the lane drops words
     - the flips made while it is stopped, except one when their number is
       odd. The drops still waiting are counted when both clocks run again.
   * - a lane reset
     - the drops that wait when it asserts

The clock of a disabled lane is gated. Its waiting drops stay until the lane
is enabled again, and are counted then.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A return written into its slot in the slot's due cycle
     - Late: dropped, ``LATE[s]`` + 1, ``res_miss[s]``, owed count unchanged
   * - A return arriving while the owed count is above zero
     - Late: dropped, ``LATE[s]`` + 1, owed count - 1
   * - A return with no slot waiting and owed count 0
     - Unexpected: dropped, ``UNEXP[s]`` + 1
   * - Two sources returning for one slot in one cycle
     - Both are written; the order is free, since each source has its own bank
   * - A table port and a release in the same cycle on one slot
     - As the first row
   * - A ``LATENCY`` or ``SRC_EN`` write while keys are in flight
     - ``req_ready`` goes low; the keys in flight get their results at the old
       latency; the new settings apply at the drain point
   * - Two writes before a drain point
     - The values at the drain point are applied
   * - A read of ``SLACK[s]`` in the cycle in which a slack is formed
     - The new slack goes into the cleared minimum
   * - ``core_rst_n`` with keys in flight
     - Those keys get no result; returns for them are dropped as unexpected
   * - A lane reset with keys in flight
     - Those keys report ``res_miss`` for the lane; the lane's returns are
       dropped as unexpected until it rejoins
   * - The first key after a reset ends
     - Accepted when ``req_ready`` is high, which is RESET_WAIT after
       ``core_rst_n`` ends, and at once after a lane or ``cfg_rst_n`` reset
   * - The first AXI transfer after ``cfg_rst_n`` ends
     - Accepted in the first cycle in which its ready is high, two ``cfg_clk``
       cycles after the synchronizer releases

Scan
----

The block has eight scan chains. Each stays within one clock domain and none
ends on a synchronizer's first stage. Chains 0 to 2 hold ``core_clk`` flops,
chain 3 ``cfg_clk`` flops, and chains 4 to 7 the flops of ``qdr_rclk0``,
``qdr_rclk1``, ``rld_rclk0`` and ``rld_rclk1``. The reset synchronizer flops
are not scanned. In shift mode one test clock drives all six clock pins and
``scan_en`` is high, which also opens every clock gate. Every reset pin must
be held high (inactive) throughout the shift. The scan flops have an
inverting output, so a chain may invert its data.

Status
------

The release 1.0 RTL is frozen at commit 98ce26e.
Release 1.1 is that RTL with the change in ``eco/`` applied (the ``ERRORS``
register); it is built as a functional change to the routed 1.0 layout, as
*Release 1.1* in the release notes describes.

The registers differ between releases as follows:

.. list-table::
   :header-rows: 1

   * - Release
     - ``ERRORS`` (0x0C)
     - ``STATUS`` bit 15 (``ERR``)
     - Built as
   * - 1.0
     - SLVERR
     - reads 0
     - the frozen RTL
   * - 1.1
     - yes
     - reads 0
     - a functional change to the routed 1.0 layout
   * - 1.2 (depth-4 part)
     - yes
     - reads 0
     - its own layout of the release 1.1 RTL with shallower lane buffers (four
       entries instead of eight)
   * - 1.3
     - yes
     - reads 0
     - release 1.1 with a spare cell pool
   * - 1.4
     - yes
     - yes
     - release 1.3 changed in metal and via layers alone, from its spare cells
   * - 1.5 (compact part)
     - yes
     - yes
     - its own smaller layout of the release 1.4 RTL at ``EB_DEPTH`` 8
   * - 1.6 (compact part)
     - yes
     - yes
     - release 1.5's RTL, corrected as below, on a new layout of its own
   * - 1.7 (depth-4 part)
     - yes
     - reads 0
     - release 1.2's RTL, corrected as below, on a new layout of its own

Release 1.4 is the release 1.1 RTL with the ``STATUS`` change in ``eco/``
applied on top.

Releases 1.0 to 1.5 miss two rules that releases 1.6 and 1.7 meet. A joining
lane that is disabled or reset before its write side reports can hold
``req_ready`` low until it is enabled again or the core is reset (Settings
and drain points), and a ``SLACK[s]`` read that ``cfg_rst_n`` cuts off clears
the minimum (Registers).
