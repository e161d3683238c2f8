Interface
=========

Mbandaka-LRC (``lrc_updater``) takes stripe updates on a 512-bit ingress stream,
accumulates global and local parity deltas for two open stripe windows, and
streams the accumulated rows out on a 128-bit egress stream when a window is
flushed. This document defines everything that can be observed at the ports and
registers. The parameter ``ENGINES`` (2, 3 or 4; the delivered block uses 4)
is the number of global-parity engines.

Ports
-----

Every port except ``cfg_*`` is sampled or launched on the rising edge of
``core_clk``. The ``cfg_*`` ports belong to ``cfg_clk``.

=================== ===== ===== ====================================================
Port                Dir   Width Function
=================== ===== ===== ====================================================
``core_clk``        in    1     core clock, 1.125 GHz
``core_rst_n``      in    1     core reset, active low, asserted and released
                                synchronously to ``core_clk``
``cfg_clk``         in    1     register port clock, 250 MHz, asynchronous to
                                ``core_clk``
``cfg_rst_n``       in    1     register port reset, active low, synchronous to
                                ``cfg_clk``
``ing_tvalid``      in    1     ingress beat valid
``ing_tready``      out   1     ingress beat accepted
``ing_tdata``       in    512   lane i new slice at ``[32i+15:32i]``, old slice at
                                ``[32i+31:32i+16]``
``ing_tuser``       in    16    lane mask, bit i enables lane i
``ing_tlast``       in    1     last beat of an update
``dsc_valid``       in    1     descriptor valid
``dsc_ready``       out   1     descriptor accepted
``dsc_data``        in    64    descriptor
``egr_tvalid``      out   1     egress beat valid
``egr_tready``      in    1     egress beat accepted
``egr_tdata``       out   128   parity delta row
``egr_tuser``       out   32    row label
``egr_tlast``       out   1     last beat of a flush
``cfg_req``         in    1     register request
``cfg_write``       in    1     1 for a write
``cfg_addr``        in    8     register address
``cfg_wdata``       in    32    write data
``cfg_ack``         out   1     register acknowledge
``cfg_rdata``       out   32    read data, valid while ``cfg_ack`` is high
``scan_en``         in    1     scan shift enable, 0 in functional mode
``scan_in``         in    16    scan chain inputs
``scan_out``        out   16    scan chain outputs
=================== ===== ===== ====================================================

A transfer on a valid/ready port takes place on a rising edge of ``core_clk``
at which both valid and ready are high. A source holds its valid and its
payload until the transfer.

Descriptors
-----------

A descriptor either updates a window or flushes it.

========= ============ ===============================================================
Bits      Field        Meaning
========= ============ ===============================================================
1:0       ``opcode``   0 update, 1 flush, 2 and 3 reserved
2         ``window``   window 0 or 1
8:3       ``profile``  profile number, 0 to 47 (update only)
10:9      ``pass``     pass number, 0 to 3 (update only)
18:11     ``offset``   first offset, 0 to 255 (update only)
26:19     ``count``    number of beats minus one, so 0 to 255 means 1 to 256 beats
                       (update only)
63:27     reserved     ignored
========= ============ ===============================================================

Fields that an opcode does not use are ignored.

Update
~~~~~~

An update with ``count`` = n - 1 is followed on the ingress stream by exactly n
beats, for offsets ``offset`` to ``offset`` + n - 1 in order. Beats belong to
updates in descriptor order. The block never accepts a beat on or before the
edge that accepts the descriptor that owns it, so a source may send beats before
their descriptor, and they wait.

For every beat, each enabled lane i gives the delta ``d_i`` = new XOR old, a
16-bit value made of two bytes. A lane whose ``ing_tuser`` bit is 0 gives a zero
delta. Full encodes send zero old data, so the delta is the new data.

Engine j (0 <= j < ``ENGINES``) of pass p computes global parity
k = ``ENGINES`` * p + j. Its 16-bit result is, byte by byte, the XOR over all
lanes of the GF(2^8) product of lane i's coefficient ``c[j][i]`` with the
corresponding byte of ``d_i``. GF(2^8) uses the polynomial x^8 + x^4 + x^3 + x^2
+ 1 (0x11D). Byte 0 of a slice is bits 7:0 and byte 1 is bits 15:8; each is
multiplied separately.

Global parity k is accumulated in the row's global slot s and labelled with
parity set q:

============ ================================ =========================
``ENGINES``  slot s                           parity set q
============ ================================ =========================
2 or 4       (``ENGINES`` * p + j) mod 4      floor(``ENGINES`` * p / 4)
3            j (slot 3 is never written)      p
============ ================================ =========================

Engine j takes part only if bit j of the profile's engine mask is set. On pass 0
only, each local group g (0 to 3) accumulates the XOR of the deltas of every
enabled lane that is a member of group g. Passes other than 0 leave the local
slots alone.

The slots that a beat writes are the global slots of the enabled engines, and,
on pass 0, the local groups that hold at least one member lane that is enabled
in the beat's lane mask. Each written slot becomes its old value XOR the new
contribution. Other slots keep their values.

Flush
~~~~~

A flush names a window. It streams every dirty row of that window on egress in
offset order, one row a beat, sets ``egr_tlast`` on the last one, and then
leaves those rows clean with value zero. A flush of a window with no dirty row
sends one beat with the empty flag set, zero data and ``egr_tlast``.

A row is dirty once an accepted update has written a beat to it since the last
flush of its window. Every beat of an accepted update marks its row dirty, even
when its slot set is empty.

Parity set
~~~~~~~~~~

Each window holds a parity set latch, empty after reset. The first accepted
update of a window after reset, or after the dispatch of a flush of that window,
fills the latch with its parity set q. A later update of the window with another
parity set is refused while the latch is full. A flush takes a copy of the latch
when it is dispatched and empties it; every row that the flush sends is labelled
with that copy. An update that follows a flush into the same window is
therefore accepted with any parity set, and does not relabel the rows that the
flush is still sending.

Refused and erroneous descriptors
---------------------------------

A refused update consumes its n beats from ingress, writes nothing, marks no row
dirty, leaves the parity set latch as it is and sets an error flag. The checks
are made on the descriptor, in any order, and each failing one sets its flag.

=============================================== ===================== ===============
Condition                                       Effect                Error flag
=============================================== ===================== ===============
update with ``profile`` 48 to 63                refused               ``profile``
update with ``offset`` + n > 256                refused               ``range``
update whose parity set differs from the        refused               ``parity_set``
window's full latch
reserved opcode (2 or 3)                        dropped, no beats     ``opcode``
                                                consumed
``ing_tlast`` high on a beat other than the     beats taken as the    ``tlast``
last one of an update, or low on the last one   descriptor says
=============================================== ===================== ===============

The ``tlast`` check applies to refused updates as well. A descriptor's flags
are set when the block takes it from the descriptor queue, and the ``tlast``
flag when the beat leaves the ingress register.

Ordering
--------

Descriptors are taken in order. The block gives every update the result of
applying all earlier descriptors in order, with these outcomes where two
operations meet:

- Two updates of one row: the later one adds to the row that the earlier one
  left, at any distance, with no stall.
- Update and flush of one window: a flush sends exactly the rows that the
  earlier updates of its window left dirty, and none of a later update's
  contributions. A later update waits for a flush only until the flush has
  cleared the window half (offsets 0 to 127, or 128 to 255) that its beat
  writes, unless a third flush holds it (next item).
- Three flushes: while two flushes wait to finish, a third flush and every
  descriptor behind it wait in the descriptor queue until the first has read
  its last row, which it does with at most five of its beats not yet sent.
- Flushes of the two windows, and a flush of one window with updates of the
  other, are independent. Flushes leave in descriptor order.
- Profile load and register write of one profile word: a profile is read when
  its update descriptor is taken from the queue, which can be up to one update
  ahead of the beats. A committed word is seen by every update descriptor
  accepted more than two ``core_clk`` cycles after ``cfg_ack`` of the commit
  rose. For an update accepted earlier the order is free. Software
  changes a profile only while no update that uses it is queued.

Throughput
----------

After initialization the ingress accepts one beat a cycle in a sustained
stream of updates of at least 6 beats at any row distance. A flush descriptor
between two updates costs no cycle when the update before it has at least 9
beats (10 with two flushes), apart from the wait below for an earlier flush of
the window to clear the beat's half, which the full-encode stream of 256-beat
updates never makes. The ingress stalls only while:

- the block is initializing after a core reset;
- the beat's window half has not been cleared by an earlier flush of its window;
- the two-entry dirty-state write-back queue is full;
- the beat's update has not been taken from the descriptor queue, or its
  profile has not been loaded yet;
- no update descriptor that owns the beat has been accepted yet.

A refused update needs no profile, so one refused update of at least 2 beats
between updates of at least 6 beats costs no cycle either.

While ``egr_tready`` is high, a flush sends at most one row a cycle and reads
the dirty state of one block of eight offsets every four cycles, so idle cycles
fall where its blocks hold few dirty rows: at most four between two beats of a
flush and eleven between back-to-back flushes. These bounds hold once no
earlier update writes the half that the flush reads; dirty-state write-backs of
updates take the memory port first and can lengthen the gaps. Backpressure on
egress never stalls ingress unless it holds a flush that a later update of the
same window half waits for, or one that a third flush waits for (Ordering).

Latency
-------

A beat accepted on ingress is written to the accumulator 5 cycles after the
edge at which the ingress register takes it, well within the bound of 7.

Egress rows
-----------

============ ========== =================================================
Bits         Field      Meaning
============ ========== =================================================
tdata 63:0   global     slot s at bits 16s+15:16s
tdata 127:64 local      group g at bits 64+16g+15:64+16g
tuser 7:0    offset     offset of the row
tuser 8      window     window flushed
tuser 10:9   set        parity set of the window, as copied by the flush
tuser 11     empty      1 on the single beat of a flush of a clean window
tuser 27:12  lanes      lanes that contributed to the row's block of 8
                        offsets since its last flush
tuser 31:28  groups     local groups that contributed to that block
============ ========== =================================================

On the empty beat, offset, lanes, groups and set are zero; a window with an
empty parity-set latch has no dirty row. ``egr_tdata``, ``egr_tuser`` and
``egr_tlast`` have no meaning while ``egr_tvalid`` is low.

A lane contributes to a block when an accepted update beat in that block has the lane's mask bit set.
A group contributes on pass 0 when an enabled member lane of it is in such a
beat.

Profiles
--------

The profile store has 256 words of 128 bits. Profile n (0 to 47) is words 5n
to 5n + 4. Words 240 to 255 are not used by updates.

========= ==================================================================
Word      Content
========= ==================================================================
5n + r    coefficient row r (0 to 3): byte i (bits 8i+7:8i) is ``c[r][i]``,
          the coefficient of lane i for engine r
5n + 4    bits 3i+2:3i for lane i: bit 3i+2 is 1 if the lane is a member of
          a local group, bits 3i+1:3i the group; bits 51:48 the engine mask;
          other bits ignored
========= ==================================================================

Registers
---------

The register port is a four-phase request/acknowledge port on ``cfg_clk``.
The requester raises ``cfg_req`` with ``cfg_write``, ``cfg_addr`` and
``cfg_wdata`` stable, holds them until ``cfg_ack`` is high, then lowers
``cfg_req``. ``cfg_ack`` falls after ``cfg_req`` falls, and a new request may
start once ``cfg_ack`` is low. ``cfg_rdata`` is valid while ``cfg_ack`` is high.

The port takes a request, with its write flag, address and data, in the
first ``cfg_clk`` cycle in which ``cfg_req`` is high, ``cfg_ack`` is low and
the core is idle,
and holds them until the core has performed the access. ``cfg_rdata`` comes
from a register that is loaded in the cycle before ``cfg_ack`` rises, for
writes as well, and does not change while ``cfg_ack`` is high. For a write,
``cfg_rdata`` has no meaning. After ``cfg_rst_n`` rises it reads zero until the
first acknowledged access.

After a core reset every core-domain register other than the constants ``ID``
and ``REVISION`` reads zero until written, and a
commit leaves the part registers as they are. Addresses not in the table read as zero and ignore writes. The counters
take an event one cycle after it happens. Bits not named read
as zero. W1C bits clear when written with 1. An ``ERROR`` bit whose flag is
raised in the cycle in which it is written with 1 stays set.

======= =============== ====== =========================================================
Address Name            Access Content
======= =============== ====== =========================================================
0x00    ``ID``          RO     0x4C524300 + ``ENGINES``
0x01    ``STATUS``      RO     bit 0 initialized; bit 1 an update taken from the
                               descriptor queue has beats that have not yet left the
                               ingress register; bit 2 a flush is running, until its
                               last beat has entered the egress buffer, which holds up
                               to five beats not yet sent; bit 3 descriptor queue empty
0x02    ``ERROR``       W1C    bit 0 ``profile``, bit 1 ``range``, bit 2 ``opcode``,
                               bit 3 ``parity_set``, bit 4 ``tlast``, bit 5 ``commit``,
                               bit 6 ``stalls`` (a stall that the saturated ``STALLS``
                               could not count)
0x03    ``RESET_SEEN``  W1C    bit 0 is set while the core domain is in reset or
                               initializing (``core_rst_n`` low, and until
                               initialization has ended) and stays set until written
                               with 1 (``cfg_clk`` domain)
0x04    ``BEATS``       RO     ingress beats accepted, those of refused updates
                               included, wrapping
0x05    ``ROWS``        RO     egress beats sent, wrapping
0x06    ``STALLS``      RO     cycles with ``ing_tvalid`` high and ``ing_tready`` low,
                               from the cycle before ``dsc_ready`` rises at the end of
                               initialization, saturating at 0xFFFFFFFF and held there
                               until ``CONTROL`` bit 0 or a core reset clears it
0x07    ``CONTROL``     WO     bit 0 clears ``BEATS``, ``ROWS`` and ``STALLS``; reads as
                               zero
0x08    ``PROF_ADDR``   RW     bits 7:0, profile store word address
0x09    ``PROF_PART0``  RW     bits 31:0 of the word to commit
0x0A    ``PROF_PART1``  RW     bits 63:32
0x0B    ``PROF_PART2``  RW     bits 95:64
0x0C    ``PROF_PART3``  RW     bits 127:96
0x0D    ``PROF_COMMIT`` RW     a write commits; a read gives the written flags, bit 0
                               ``PROF_ADDR``, bits 4:1 the parts
0x10    ``PROF_DATA0``  RO     bits 31:0 of the stored word at ``PROF_ADDR``
0x11    ``PROF_DATA1``  RO     bits 63:32
0x12    ``PROF_DATA2``  RO     bits 95:64
0x13    ``PROF_DATA3``  RO     bits 127:96
0x15    ``REVISION``    RO     bits 3:0, the layout revision (3 in revision 3)
======= =============== ====== =========================================================

The table is that of revision 3 and of revision 2, which reads ``REVISION``
as 2. In revision 1 ``ERROR`` bit 6 reads zero and ``REVISION`` reads 1. In
release 1.4 ``STALLS`` also wraps like ``BEATS`` and ``ROWS``, and 0x15 is an
unused address that reads zero. ``ID`` is the same in all four.

``ERROR`` bit 6 is set in a cycle in which ``STALLS`` would have taken a stall
event but is saturated, so that a count is lost. Like bits 5 to 0 it is
cleared by a write of 1 or by a core reset. ``CONTROL`` bit 0 does not clear it, so software
that clears the counters still sees that counts were lost before, and a
register-port reset alone leaves it as it is.

A commit writes the four parts to the word at ``PROF_ADDR`` only if
``PROF_ADDR`` and all four parts have been written since the last commit or
core reset; otherwise it writes nothing and sets ``ERROR.commit``. Every commit
clears the five written flags. A lost, repeated or reset-interrupted access
therefore never moves data into another word unnoticed.

Register accesses to the profile store wait while the profile loader uses it,
with no bound: a sustained stream of updates shorter than 6 beats can hold a
store access off until the stream pauses.

Resets
------

Both resets are asserted and released synchronously to their own clocks. Each
domain can be reset alone. ``core_rst_n`` may be low for as little as one
``core_clk`` cycle.

While ``core_rst_n`` is low, and until initialization has ended:

- ``ing_tready`` and ``dsc_ready`` are low and ``egr_tvalid`` is low, from the
  first edge at which ``core_rst_n`` is sampled low, so no transfer takes place
  on that edge or later;
- an egress packet in progress is abandoned without ``egr_tlast``, and the
  receiver drops it;
- every queued descriptor, beat in flight, accumulated row, dirty flag, parity
  set latch, error flag, counter and register-port register of the core domain
  is lost. The profile store keeps its contents.

After ``core_rst_n`` rises, the block clears the accumulators and the dirty
state in 128 cycles, then raises ``dsc_ready`` and sets ``STATUS.initialized``,
at most 160 cycles after the rising edge. A register
request pending across a core reset is performed after the clear.

``cfg_ack`` stays low while ``cfg_rst_n`` is low. A core reset that is asserted
after the core performed an access can still let that access be acknowledged,
with the read data that it produced before the reset; the core keeps its read
data register through a core reset for that reason. No other access is
acknowledged until the core has initialized. A core reset can also lower ``cfg_ack``
before ``cfg_req`` falls. The access was performed; a requester that still
holds ``cfg_req`` when the core has initialized has it performed a second
time, which every register tolerates (a repeated commit fails with
``ERROR.commit``). ``RESET_SEEN`` records every core
reset for software, which then rewrites ``PROF_ADDR`` and the parts of an
interrupted profile word. A commit that the core performed before the reset
and that the requester repeats afterwards fails with ``ERROR.commit``, since
the reset cleared the written flags; software reads the word back to see
whether the first one took effect.

A ``cfg_clk`` reset alone returns the register port to idle with ``cfg_ack``
low and sets ``RESET_SEEN``. It leaves the core-domain registers, the written
flags included, and the fields of an access that the core is performing as
they are. A request made after a register-port reset waits
until the core has finished the access that the reset interrupted, and
``cfg_ack`` rises only for a request that is still held. An access that the core domain has already performed stays performed.
A write cut by a register-port reset may or may not have been performed. The
requester, reset with the port, starts again.

Scan
----

In shift mode ``scan_en`` is 1 and ``scan_in[c]`` shifts through chain c to
``scan_out[c]`` on each rising clock edge. Chains 0 to 14 hold ``core_clk``
flip-flops and chain 15 the ``cfg_clk`` flip-flops. The flip-flops of the
reset synchronizers are not on a chain. Scan flip-flops of the kit have only an
inverted output, so a chain may invert; the order and inversion of each chain
are listed with the hand-off views. In functional mode ``scan_en`` is 0 and
``scan_out`` has no meaning.
