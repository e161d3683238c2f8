Specification
=============

Mbandaka-LRC (top module and level ``lrc_updater``) is the stripe updater of the
storage DPU's local reconstruction code. For every stripe offset it takes the
new and old 16-bit slices of 16 data chunks, forms their deltas and accumulates
two kinds of parity delta: global parities, each the GF(2^8) sum of coefficient
times delta over all lanes with the polynomial 0x11D, and four local parities,
each the XOR of the deltas of one lane group. Deltas are kept for two open
stripe windows of 256 offsets, one 512-byte sector of every chunk, and leave on
the egress stream when a window is flushed. The DPU instantiates the block
twice, once per data pipe.

The block is one flat hard macro on ASAP7 with ten SRAM macros and 32,147
standard cells after synthesis, closed at 1.125 GHz at the SS corner (0.63 V,
100 C) with 5% on-chip variation, and checked for hold at the FF corner as
well. A second speed grade of the same source closes at 1.25 GHz on the same
die with the same pins (see Speed grades). Revision 1 of both grades is made by
a functional ECO on release 1.4's routed layouts, revision 2 by a change in
metal alone on revision 1's, and revision 3 is laid out anew from its own RTL
with release 1.4's floorplan and pins (see Revisions). It has no hardened
partitions. Everything visible at the ports and registers is defined in the interface document; this document describes how
the block provides it and derives its main sizes and margins.

Function
--------

For each beat the enabled lanes give deltas d_i = new XOR old (a masked lane
gives zero). Global-parity engine j of pass p forms, byte by byte,

    G = XOR over i of c[j][i] * d_i       (multiplication in GF(2^8), 0x11D)

and adds it into global slot s of the row, and on pass 0 each local group g
adds the XOR of the deltas of its enabled member lanes. The number of engines,
``ENGINES``, is a parameter from 2 to 4; the delivered block uses 4. The slot
and parity-set rule is:

============ ================================ ============================
``ENGINES``  slot of engine j in pass p       parity set of pass p
============ ================================ ============================
2 or 4       (``ENGINES`` * p + j) mod 4      floor(``ENGINES`` * p / 4)
3            j, slot 3 unused                 p
============ ================================ ============================

With three engines the modular rule would put parities 3, 4 and 5 of pass 1
into slots 3, 0 and 1 under parity set 0, over parities 0 and 1 of pass 0.
Giving every pass of a three-engine block its own parity set avoids that, at
the cost of one idle slot.

Clocks, resets and modes
------------------------

============ ============= ====================== =================== =======================
Clock        Port          Period                 Uncertainty         Domain
============ ============= ====================== =================== =======================
core clock   ``core_clk``  888.8 ps (1.1251 GHz)  27 ps setup, 8 hold everything but the
             (``g1125``)                                              register port front end
core clock   ``core_clk``  800 ps (1.25 GHz)      27 ps setup, 8 hold as above
             (``g1250``)
register     ``cfg_clk``   4.0 ns (250 MHz)       27 ps, 8 ps         register handshake and
clock                                                                 its synchronizers
scan shift   both ports    10 ns in mode          27 ps, 8 ps         every scan chain
                           ``shift``
============ ============= ====================== =================== =======================

``core_clk`` and ``cfg_clk`` are asynchronous. Each domain has an active-low
reset (``core_rst_n``, ``cfg_rst_n``) that the DPU asserts and releases
synchronously to the domain's clock. The reset inputs are timed like other
inputs: ``core_rst_n`` arrives 180 ps after ``core_clk``, from a reset flop
beside the block, and ``cfg_rst_n`` within the register port's 1.8 ns. Each
domain passes its reset through a two-stage synchronizer, whose output resets
every other flip-flop of the domain synchronously, because no ASAP7 scan
flip-flop has an asynchronous reset.

The handshake outputs ``ing_tready``, ``dsc_ready`` and ``egr_tvalid`` are
each the AND of their register and the raw ``core_rst_n``, and ``cfg_ack`` the
AND of its register and the raw ``cfg_rst_n``. No transfer can then complete on
the first edge at which a reset is sampled low. Because the resets are
synchronous inputs, these outputs change only inside the clock cycle, and the
path from the reset pin through the gate to the neighbour is timed. An
asynchronously asserted reset would reach the gather engine and the egress
receiver, which keep running, at any point in their cycle.

There are two modes. ``func`` runs both clocks at speed with ``scan_en`` held
at 0. ``shift`` runs both clock ports at 10 ns with ``scan_en`` held at 1.
Scan is full scan in 16 chains; chain 15 holds the ``cfg_clk`` flip-flops alone,
and the reset synchronizers' flip-flops are on no chain. Clock gating uses the
kit's ICGx1 cell behind a wrapper, with ``scan_en`` on its test enable. One
gate on every memory clock pin opens only in the cycles in which that memory is
read or written, because the memories' Liberty charges energy on every clock
edge, and the wide register banks that hold their value are gated as described
under Clock gating.

Memories
--------

============== ======================= ===== ======= ===========================================
Function       Macro                   Count Ports   Organisation
============== ======================= ===== ======= ===========================================
profile store  ``fakeram_256x128``     1     1RW     48 profiles of 5 words; words 240 to 255
                                                     unused
accumulator    ``fakeregfile_128x64``  8     1R1W,   one macro a (window, half, global or
                                             bit     local); word address offset[6:0]; a
                                             mask    row's bits 63:0 are the global slots and
                                                     bits 127:64 the local groups
dirty state    ``fakeram7_64x28``      1     1RW     one word a block of 8 offsets, address
                                                     {window, offset[7:3]}: bits 7:0 dirty
                                                     rows, 23:8 lanes, 27:24 groups
============== ======================= ===== ======= ===========================================

Each macro sits behind a wrapper with the kit's pin names. The kit ships no
usable simulation model for ``fakeregfile_128x64`` or ``fakeram7_64x28``, and
its ``fakeram_256x128`` model ORs writes into the array, so the project keeps
its own models of all three, written from the macros' LEF pins and Liberty. A
same-address read and write on one edge of ``fakeregfile_128x64`` returns an
unknown word in the model, because the macro does not define it.

All three Liberty views are typical-only, so every path into or out of a macro
carries a 10% derate, and figures that depend on them are estimates.

Size
----

The early estimate was about 48,000 standard cells. At four engines the block
has 32,147 standard cells after synthesis, buffers and ties aside (32,173 in
all), of which 6,339 are flip-flops and 102 clock gates. The layout swaps in
the scan flip-flops and adds the spare clusters, the clock tree, port buffers
and timing repair, which gives 38,957 placed cells and 5,928 um2 of cell area,
fill, decap and tap cells aside. Grade ``g1250`` has 32,549 (32,575) cells
after synthesis and 38,513 placed, with 5,949 um2 of cell area. These figures
are those of each grade's sign-off run of revision 3 (run ``record``). Release 1.3, without the
gates of the wide banks and the skipped reads, had 34,236 cells after
synthesis at ``g1125``. The ten macros take 3,739 um2. The estimate was high rather than
the design small, since the engine count is at its upper bound of four and
every unit and memory has its full size.

Operation
---------

Descriptors enter a four-entry queue and are dispatched in order. The
dispatcher checks an update (profile number, offset range, parity set against
its window's latch), records the error flags of a refused one and passes it to
the update stream, where its beats are consumed without effect. A flush takes a
copy of its window's parity-set latch, empties the latch and joins a two-entry
flush queue. A reserved opcode is dropped.

The update stream holds the open update and the next one. The profile loader
reads the next update's five profile words into a shadow register set while
the open one streams, skipping flushes, so that back-to-back updates of at
least 6 beats lose no cycle. When the open update ends, the shadow set becomes
the active set in the same cycle in which the next update's first beat enters
stage 0.

Ordering is enforced per window half (offset[7]). The two halves are separate
macros, so a flush and an update never share a macro port.

- Updates of one window follow each other with no wait; the pipeline orders
  their rows by forwarding.
- A flush starts on a half once no earlier update of its window has a beat
  left to write in that half, and that half's dirty state has been written
  back. It does not wait for updates of the other window.
- An update beat waits only while an earlier flush of its window has not yet
  cleared its half.

A flush reads the dirty words of its half block by block and writes zero into
each dirty word once it has been read. It reads each dirty row from the half's
global and local macros, sends it on egress with the label of the interface
document and writes zero into the row. The half is released to later beats
when the read of its last row is issued, which waits until the zero write of
the half's last dirty word has been granted. Because a clean row always holds
zero, the update pipeline never needs to read dirty state.

The dirty word of the block that the update stream is in is kept in a register.
At every block change and at the end of every update it is written back, as a
read and a write of the dirty-state macro, through a two-entry queue whose port
requests take priority over the flush engine's. A flush of a window waits for
that window's entries to drain.

After the core reset synchronizer releases, the block clears the eight
accumulator macros in parallel (128 cycles) and the dirty-state macro (64
cycles), then raises ``dsc_ready``.

Update pipeline
---------------

Stages are counted from the ingress port register, stage 0. The stage k
register is loaded at the k-th edge after the beat is taken.

===== ===================================================================== =====================
Stage Work                                                                  Placement
===== ===================================================================== =====================
0     ingress register with a two-entry skid, row address from the update's  under the lane's pins
      offset counter, hazard check
1     delta with lane mask; for each enabled engine, the GF(2^8) product of  lane band
      the lane's coefficient with each delta byte; local delta steered to
      its group; XOR of four lanes (a quad) into a 128-bit partial row;
      accumulator read address registered
2     XOR of the four quad rows into the row delta; read address at the     centre of the lane
      macro pins, read latched at the end of the stage                      band, rising north
3     merge: each written slot becomes row delta XOR the macro read data,   beside the
      the stage 4 row or the stage 5 row                                    accumulator macros
4     write register at the macro pins, masked write of the written slots   beside the macros
5     the last written row, kept one cycle for forwarding                   beside the macros
===== ===================================================================== =====================

The accumulator is written at the end of stage 4, five edges after the beat is
taken, inside the bound of seven; three stages stay in reserve for timing.

A beat one cycle behind another of the same window and offset finds that beat
in the stage 4 register, and a beat two cycles behind finds it in stage 5: its
read and the earlier write fall on one edge, when the macro's read data is
undefined. Stages 4 and 5 therefore carry the complete merged row, with its
untouched slots, and the merge takes the whole row from them whenever window
and offset match, whatever the slot masks. Beats three or more cycles behind
read the written row. Row hazards never stall.

The ingress stalls only for initialization, a beat whose half an earlier flush
has not cleared, a full write-back queue, a profile that is not loaded, or the
lack of an update descriptor. The stall closes the 16 clock gates of the lanes'
stage 0 banks and lowers the registered ``ing_tready``; the skid absorbs the
beat that arrives in the cycle after ready falls.

Skipped accumulator reads
-------------------------

A beat opens the read clock of its half's two accumulator macros in stage 2
only when the merge will use the read. The read is skipped when a forward will
supply the row, or when the row is known to hold zero. The decision is made
in stage 1 from flip-flops and registered with the beat, so the enable of each
read clock gate still comes from flip-flops and no port reaches it.

========================= ===================================================
Condition in stage 1      Definition
========================= ===================================================
forward ahead             stage 2 or stage 3 holds a valid beat of the same
                          window and offset; at the merge that beat is in
                          stage 4 or stage 5
known clean               the block summary bit of the beat's block
                          {window, offset[7:3]} is clear, and the current-block
                          register does not hold the row (it is not valid, its
                          block address differs, or its row bit offset[2:0] is
                          clear)
skip                      a valid beat with forward ahead or known clean
========================= ===================================================

===================== ===================== =========================================
Register              Module                Meaning
===================== ===================== =========================================
``stage2_skip``       ``lrc_accumulator``   the valid beat in stage 2 keeps its read
                                            clock shut; reset to 0
``stage3_skip``       ``lrc_accumulator``   the same flag at the merge
``block_address``     ``lrc_hazard``        block {window, offset[7:3]} of the
                                            current-block register
===================== ===================== =========================================

The macro read enable of a half is ``stage2_valid`` and not ``stage2_skip``
with the half matching, or the flush engine's read of that half. The merge
takes as its base the stage 4 row if window and offset match, else the stage 5
row if they match, else zero if the beat skipped its read, else the read data.
A gated macro keeps the data of its last clocked read at its output, which can
be a row of another beat or the last row that a flush read, so the read data of
a skipped beat is never used. A beat skipped for a forward always finds the
forward, because stages 1 to 5 never hold. For the same reason the three
selects of the merge (stage 4, stage 5, read data) are registered at the end
of stage 2 from the row compares against stages 3 and 4, so that no compare
lies on the 128-bit merge path; an assertion compares them with the
compares of stage 3 in every testbench run.

Every valid beat either reads or skips, so the number of read clock edges that
the pipeline opens drops by exactly the number of cycles in which
``stage2_skip`` is 1. Each skipped beat saves one read clock edge on each of
the two macros of its half. On the testbench's full-encode run (``workload``)
every beat skips, because each row is written once between two flushes of its
window; on the sparse run (``sparse``) 77% (``g1125``) and 81% (``g1250``) of
the beats skip. The flush engine still reads every dirty row.

Known clean stays correct under these orderings:

- A beat sets its row in the current-block register at the end of its stage
  1, and the register reaches the summary on the edge that queues its
  write-back. Every earlier beat of the row is therefore in the register or
  the summary by the time a later beat is in stage 1, and the dirty-state
  macro is never read for the decision.
- An earlier beat of the row in stage 2 or 3 has not yet written it, and it is
  the forward of the later beat. An earlier beat in stage 4 writes the row on
  the edge on which the later beat enters stage 2, before the later beat's
  read, and its mark makes the later beat read.
- A flush clears a block's summary bit when the zero write of its dirty word
  is granted, while the rows of the block may still be read and zeroed. The flush
  starts only after every earlier beat of the half has left stage 4 and the
  current-block register, and later beats of the half wait in stage 0 until
  the half is cleared. The first of them reaches stage 1 two cycles after the
  cleared count rises, on the edge that writes zero into the last row.
- Core reset clears the summary and the register's valid flag, and no beat
  enters stage 1 before initialization has written zero into every row. The
  macro outputs are unknown until their first clocked read, and a skipped
  beat does not use them.

The summary can mark a block whose row is still zero, and the beat then reads
a row of zero, which is correct and costs only the read.

A check in the accumulator requires that whenever the merge takes the read
data, the read clock of the beat's half was opened at the end of its stage 2
with the beat's own address. It runs in every testbench run. The pipeline
model in the model checking document carries the skip flag and the summary and
fails if known clean is taken without the summary or if a skipped beat merges
the read data.

Clock gating
------------

Register banks that hold their value for many cycles are clocked through the
ICGx1 wrapper, one gate a bank and enable, with ``scan_en`` on the gate's test
enable so that every gated flip-flop shifts in ``shift`` mode. A gate is placed
on a bank of about eight flip-flops or more that has no reset, or whose enable
includes the synchronized reset. Where a bank is written under several enables,
its gate opens on their OR and the bank keeps its select logic.

The gate latches its enable while the clock is low and is clocked 30 to 60 ps
ahead of the flip-flops it drives, so every enable is formed from registers.
No port input reaches an enable. The descriptor entries in particular are
opened by the write pointer and the count, and never by ``dsc_valid``, which is
already the tightest input path of both grades. Counts, credits, pointers,
valid flags and every flip-flop with a reset outside the register block keep
the ungated clock, because they must follow a reset and every cycle in which
their unit changes state.

The lanes' stage 0 banks open when ``ing_tready`` is set for the next cycle or
the new entry holds a beat that must move to the old one, and stay shut in a
stall with the old entry full. The gates leave behaviour, latency, forwarding
and rate at the ports as the interface document defines them.

=============================== ===== ===== ============================================ ==========
Bank                            Flops Gates Enable                                       Gated
=============================== ===== ===== ============================================ ==========
lane stage 0 entries (each      1,056 16    old entry empty, and ``ing_tready`` set or   yes
lane)                                       the new entry valid
lane stage 1 delta, mask,       848   16    a beat in stage 0                            yes
coefficients, group map
engine quad rows and root       320   8     stage 1 valid, stage 2 valid                 yes
local group quad rows and root  320   2     stage 1 valid, stage 2 valid                 yes
write-back queue entries        68    1     push or pop of the queue                     yes
coefficient rows, both sets     1,024 8     the row's word on the bus for its set        yes
map word, both sets             108   2     the map word on the bus for its set          yes
profile bus register            134   1     a profile store read for a load              yes
descriptor entries              108   4     not full, write pointer at the entry         yes
current update                  36    1     an update current or pending                 yes
pending updates                 72    1     an update pending or a descriptor queued     yes
flush held row and label        160   1     a row one cycle from the held register       yes
flush row tags, read address    75    2     a row issued, a row one cycle on             yes
flush word buffer               74    1     a word held, or a dirty-state scan or read   yes
flush fetch buffer              27    1     fetching, or a half waiting to be fetched    yes
flush queue entries             12    1     push or pop of the flush queue               yes
egress ring entries             644   4     a push at the entry's write pointer          yes
egress port slices              160   1     a beat on the port, or one to refill it      yes
profile address, word parts,    168   1     synchronized reset, start of an access, a    yes
register read data                          profile store read
statistics counters (by byte)   105   12    carry into the byte, synchronized reset,     yes
                                            start of an access
profile loader pins and read    32    0     a load or access can start on any cycle;     no
tags, load base                             the start is a deep signal for a gate
descriptor credit count         9     0     loads from ``dsc_data``, too few flops       no
stage 1 control of the hazard   16    0     too few flops                                no
tracker
current block dirty register    30    0     loads on every valid beat, left ungated      no
register port held request      41    0     its enable is ``cfg_req``, a port input      no
register port read data         32    0     register clock, rarely toggled               no
accumulator stages              422   0     outside this change                          no
counts, pointers, credits,      n/a   0     must follow a reset and every change of      no
valid flags, state                          state
=============================== ===== ===== ============================================ ==========

Gated flip-flops number 5,519 of 6,338 after synthesis, behind 102 gates, of
which 18 are the memory gates and 16 the stage 0 gates that existed before.

Register port
-------------

The request crosses into the core domain through a two-stage synchronizer; the
address, write flag and data are held by the requester and cross as qualified
data. The core performs the access once, loads its read-data register and
raises its acknowledge level, which crosses back through a synchronizer to
``cfg_ack``. The core's read-data register has no reset, so an access that the
core performed just before a core reset is acknowledged with its own data and
never with cleared data.

Profile words are written through an indirect window: a word-address register,
four part registers and a commit. Each of the five registers has a written
flag, cleared by a commit and by a core reset. A commit without all five flags
writes nothing and sets an error. A core reset between setting the address and
the commit therefore fails the commit rather than writing the parts into word
0. The ``RESET_SEEN`` register in the ``cfg_clk`` domain tells software that
such a reset took place.

The statistics counters ``BEATS``, ``ROWS`` and ``STALLS`` are 32 bits in
four bytes, and each byte has its own clock gate that opens on the carry into
the byte (see Clock gating). A flag on each of the three lower bytes records that the
byte is all ones, so the carry into a byte is a short AND of the event and the
flags below it. ``BEATS`` and ``ROWS`` wrap. From revision 1 ``STALLS``
saturates at 0xFFFFFFFF and holds there until ``CONTROL`` bit 0 or a core
reset clears it. Its event is masked when byte 3 is all ones and the three
lower flags are set, ahead of all four carries, so no byte gate of the counter
opens at saturation. Masking only the carry into byte 0 is not enough, because
the carries into bytes 1 to 3 are formed from the event and the flags and
would wrap the upper bytes to zero. From revision 2 a stall event that the
saturated counter masks sets ``ERROR`` bit 6, which is sticky and, unlike
``STALLS``, is not cleared by ``CONTROL`` bit 0.

From revision 1 the read data multiplexer also returns ``REVISION`` (0x15),
whose bits 3:0 come from the revision cells described under Revisions and
whose other bits are zero. ``ID`` keeps its value, 0x4C524300 plus
``ENGINES``, because integrators and the testbench decode the engine count
from its low byte, and a revision field in that register would change the
count they read.

Timing budget
-------------

At the SS corner the cycle is 888.8 ps less 27 ps of uncertainty, about 60 ps of
clock-to-output and 25 ps of setup, and 5% of derate on the path, which leaves
about 740 ps of logic and wire in each stage.

====================== ===================================================== ============
Path                   Content                                               Budget
====================== ===================================================== ============
ingress input          360 ps outside, input buffer, wire to stage 0         500 ps
stage 1                XOR, GF(2^8) multiply (AND plane and a reduction of   about 450 ps
                       about six XOR levels), quad XOR, local steering
stage 2                four-input XOR and the wire from the lane band to     about 250 ps
                       the root and on to the macros
stage 3                macro read (218 ps, 240 ps derated), three-way row    about 420 ps
                       select, XOR, write register
handshake outputs      register, reset gate, wire, 360 to 450 ps outside     430 ps
reset to outputs       180 ps outside, gate, wire across the block, 360 ps   320 ps
                       outside
register port          1.8 ns outside on each side of a 4 ns cycle           2.2 ns
====================== ===================================================== ============

Speed grades
------------

One RTL source gives two speed grades. ``g1125`` is the block of release 1.2
at 888.8 ps. ``g1250`` runs ``core_clk`` at 800 ps on the same die, with the
same pins, the same port budgets in ns, the same register and scan clocks
and the same behaviour at the ports. The grade is the RTL parameter ``GRADE``
(1125 or 1250, from the define ``LRC_GRADE``), whose value 1125 elaborates to
release 1.2's logic, and the build's ``GRADE``.

At 800 ps each stage has about 650 ps of logic and wire. Inside the block,
the path from ``core_rst_n`` to ``dsc_ready`` has 800 - 180 - 450 - 27 =
143 ps for at least 141 um between the west pin and the south pin.

=========================== ================================= ==========================================
Item                        ``g1125``                         ``g1250``
=========================== ================================= ==========================================
core clock                  888.8 ps                          800 ps
descriptor ready flag       ``count + push - pop`` against    both outcomes from ``count - pop``, the
                            the depth                         push selecting
reset trunk to the outputs  layers chosen by the router       M6 and M7
output buffers              placed and sized by repair        at their pins; ``BUFx6f`` on the four
                                                              reset-gated outputs
latency, forwarding         5 cycles, 1 cycle                 5 cycles, 1 cycle
=========================== ================================= ==========================================

Revisions
---------

Release 1.4's layouts of both grades are treated as taped out. Revision 1 is
made by a functional ECO on each grade's routed release 1.4 database, in which
no cell of that database moves or is removed. The new logic, the stall event
mask ahead of the four byte carries of ``STALLS`` and the read path of
``REVISION``, is placed in free sites next to its loads, and only the nets it
touches are routed again. On release 1.4's layouts address 0x15 is unused and
reads zero, so software that reads ``REVISION`` sees revision 0 there.

The same ECO places spare cell clusters and the revision cells. The clusters
make up about 1% of the cells. They stand on a grid of about 20 um over the
core rows outside the memories and their halos, with a denser grid over the
control logic (register port, dispatch, hazard tracker, flush engine and
egress). The lane band has clusters as well. Every cluster contains the cells
below. The inputs of its gates and the flip-flop's clock, data, scan input and
scan enable are held by the cluster's own tie-low cell, and its outputs are
left open. The spare flip-flop is on no scan chain. Spare instances are named
with the prefix ``spare_`` (for example ``spare_c07_flop``).

====================== ===== ===================================================
Cell                   Count Connection
====================== ===== ===================================================
inverter               2     input on the tie-low, output open
NAND2                  2     inputs on the tie-low, output open
NOR2                   2     inputs on the tie-low, output open
AOI22                  1     inputs on the tie-low, output open
OAI22                  1     inputs on the tie-low, output open
XOR2                   1     inputs on the tie-low, output open
buffer, drive 4        1     input on the tie-low, output open
scan flip-flop         1     ``SDFHx1``; clock, data, scan input and scan enable
                             on the tie-low, output open, on no chain
tie-low                1     holds the cluster's inputs
====================== ===== ===================================================

The revision cells are a tie-high and a tie-low cell for each ``REVISION``
bit, placed side by side near the read path in the wrapper
``u_cfg_regs/u_revision``. One cell of each pair drives the bit and the other
drives nothing. In revision 1 bit 0 is driven by its tie-high cell and bits
3:1 by their tie-low cells.

The ECO places 36 spare clusters (432 cells) in each grade, 9 of them on the
denser column over the control logic, and adds 453 cells in all, of which 13
are the change's logic and 8 the revision cells (run record "Revision 1").

Revision 1's layouts of both grades are treated as taped out in their turn.
Revision 2 is made in metal alone on each grade's routed revision 1 database.
No cell is added, removed, moved or resized, the filler stays, and only the
wires of the nets whose pins change are drawn again. It uses the spare cells
below, found by their names, and the nets that it joins are found by their
function in revision 1's netlist: the stall event and the saturation term of
revision 1's logic, the core reset, write strobe and data bit of the ``ERROR``
clear, and the direct-read qualifier and address decode of the read path of
``ERROR`` bit 5. The same cells and clusters serve both grades.

=========== ================================ ==============================================
Cluster     Cells used                       Function
=========== ================================ ==============================================
spare_c34   scan flip-flop, 2 NOR2, inverter the flag, on the leaf of the ungated core
                                             clock that clocks most ``ERROR`` bits (bits
                                             0, 2, 3 and 4 in g1125, bits 0, 1, 3 and 4 in
                                             g1250) and stitched into the nearest core
                                             clock chain; the clear and hold terms of its
                                             next state
spare_c24   2 NOR2                           the lost-stall term and the OR of the next
                                             state
spare_c33   2 NOR2, NAND2, XOR2, inverter    the core reset of the next state, and the
                                             read term of bit 6
=========== ================================ ==============================================

The flag's next state is the stall event ANDed with the saturation term, ORed
with the flag ANDed with the inverse of the clear (the strobe of a write of
``ERROR`` ANDed with data bit 6), and held low in a core reset, so that a set
wins over a clear in the same cycle. Bit 6 of the read data register takes the
flag ANDed with the read path's own direct-read qualifier and ``ERROR`` address
decode, so a write or a core reset between a read and its acknowledge never
loads it. Because the read multiplexer gives bit 6 as zero whenever that term
is true, one XOR2 joins the term to the multiplexer's output and adds one gate
to the read data path. Revision bit 0 moves to its tie-low cell and bit 1 to
its tie-high cell, so ``REVISION`` reads 2. The change uses 11 spare cells of
each grade and leaves 35 spare flip-flops, 36 of each of the other kinds but
69 inverters, 71 NAND2, 65 NOR2 and 35 XOR2.

A later change in metal alone can use these cells. It sets another revision by
moving the connection of each bit that changes to the other cell of its pair,
and it can make a small logic fix from the spare gates of the nearest
clusters. A spare flip-flop used in such a fix joins a leaf net of the core
clock tree and a scan chain by metal. It adds a clock sink to its leaf and
changes that leaf's skew, so the insertion delay of the port registers must be
compared again before the change is released.

Revision 3 changes the RTL in two places, so it is laid out anew for each grade
with release 1.4's floorplan, grid, pins and pin order, and its abstract is
release 1.4's. A flush releases a half only once the zero write of the half's
last dirty word has been granted (Operation and Implementation rules), so the
write-back of a later beat always reads the zeroed word. ``RESET_SEEN`` is set
from the core's initialized flag, which stays low from any core reset until
initialization has ended, at least 128 core cycles, so every core reset spans
several edges of the 4 ns register clock. ``REVISION`` reads 3. The layout's
spare stage places the clusters of revision 1's rule, at its pitch of 20 um and
control share of 0.5, before the clock tree: 36 clusters (432 cells) in each
grade. It places the idle cell of each revision pair beside the driving one.
A later change in metal alone can use them and the revision cells as
described above. Revisions 1 and 2 keep both faults.

Compact derivative
------------------

The compact derivative ``lrc_updater-g1125-compact`` is grade ``g1125`` with
revision 3's function in another outline. Its RTL is revision 3's, so its
registers, its ports and its behaviour at them are those of revision 3, and
``REVISION`` reads 3. Its pins keep their edges, layers and order, its ten
memories are the same, and every target of ``g1125`` holds, with a die of at
most 13,500 um2.

The released outline was sized for a lane band that starts at 46%
utilization. The derivative departs from that on purpose, because raising the
utilization is what recovers the area, and its band starts at 57.5%, with the
released tolerance of 2 points.

=========================== ================================= =================================
Item                        ``g1125``                         compact derivative
=========================== ================================= =================================
die                         157.63 x 100.44 um, 15,832 um2     147.04 x 91.80 um, 13,498 um2
core                        155.47 x 98.28 um                 144.88 x 89.64 um
lane band at the start      46% within 2 points               57.5% within 2 points
placement density           0.62                              0.70
feed points (die, um)       VDD (10 + 40i, 12 + 40j)          VDD (10 + 40i, 8 + 40j)
spare clusters              36, placed before the clock tree  37, placed before the clock tree
=========================== ================================= =================================

The floorplan document derives these numbers, and the integration notes give
what differs for the DPU.

Rate and latency
----------------

The pipeline takes one beat a cycle. The sustained full-encode workload
alternates updates of 256 beats on the two windows with a flush after each. A
flush of window 0 starts on half 0 as soon as the update has left that half,
so it has finished both halves long before the next update of window 0 reaches
them, and the ingress never waits. The goal is at least 99% of cycles with an
accepted beat between the first and the last beat.

Implementation rules
--------------------

The models, the bench and the layout settled these points, which the RTL and
the flow follow.

- Ingress takes a beat only when an accepted update descriptor owns it. A
  credit counter adds each descriptor's beat count one cycle after it is
  accepted, and ``ing_tready`` also needs the stage 0 skid to be empty.
- The current-block dirty word is queued on the beat that completes a block
  (offset 8k+7) or ends an update, so a beat queues at most one write-back.
  The queue's room check counts an entry whose write completes on the same
  edge as free, and an entry that enters an empty queue is read on that edge.
  With updates of at least 6 beats, at most three write-backs come in a row,
  at least five cycles apart as groups, so two entries suffice.
- A flush is dispatched only when no update besides the open one is pending.
  It then waits for the open update (matched by window and flush count), for
  stages 1 to 4 of its half and for that half's write-backs.
- A 64-bit register of dirty blocks lets the flush read only dirty words. The
  flush requests the zero write of a dirty word once it has read it, and reads
  the next dirty word only after that write has been granted. Write-backs take
  the dirty-state port first, so the last row of a half waits until the zero
  write of the half's last dirty word has been granted. A half counts as
  cleared when the read of its last row is issued. The dirty word's zero write
  lands one cycle after its grant, before the write-back of any beat that the
  cleared count lets in can read the word, and the row's zero write lands one
  cycle after its read and an update's read at least two cycles later.
- The flush engine holds back its last dirty row until it knows whether
  another follows, so that ``egr_tlast`` marks the right row.
- Stage 5 is valid only in the cycle after its write; a longer hold would
  forward a row that a flush has since cleared.
- Each accumulator macro has its own enable, address, slot mask and zero flag
  registers at its pins, loaded from stage 3 or from the flush.
- The egress port register is fed from a four-entry ring that never shifts,
  and is split into eight slices with their own copy of the valid flag, so
  ``egr_tready`` drives eight gates. The flush holds five credits.
- Memories are clocked through a buffer of their own, driven from the net of
  the nearest register leaf, so they arrive 8 to 13 ps after the register
  mean at SS in the released layout.
- Scan chains are ordered along east-west strips of 5.4 um. The kit's SDFHx1
  has only an inverted output, so a chain of odd length inverts; the chain
  file with the hand-off views lists each chain's order and inversion.

Floorplan
---------

The floorplan, pin order and power grid are derived in the floorplan document.

Verification
------------

The reference model in Python computes the egress rows of any sequence of
descriptors and beats, at 2, 3 or 4 engines. The ordering of updates,
forwarding, dirty-state write-back and flushes was model-checked before its RTL
was written (see Model checking). The self-checking testbench drives the block
through its ports only, with its own scoreboard, and one of its runs is the
sustained workload that measures the rate and gives the activity for power.
