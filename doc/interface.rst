Ports and registers
===================

The engine is seen from outside as three clock domains. Samples enter and corrected samples leave on
clk_smp (1.2 GHz in the 4.8 GS/s grade that main builds, 1.0625 GHz in release 1.2), the trim codes leave on clk_trim (clk_smp divided by 8, forwarded on
``clk_trim_out``), and every setting and reading goes through the register ring on clk_ring (100 MHz,
asynchronous to the other two). The ring passes through node 0 in the top and nodes 1 to 4 in lanes 0
to 3. Reads are answered at once from clk_ring copies. Writes reach the clk_smp registers through one
request and acknowledge handshake per node, and the copies are refreshed when the acknowledge returns.

The datapath itself (loop, corrected samples, epochs and the jitter figure's formula) is specified in
*Lane datapath*.

An edge count "edge n after X" counts rising edges of the named clock, starting at 1 with the first edge
after X changed. A pin that changes within a setup window of an edge can add one edge to every count that
starts from a pin.


Ports
-----

cal_top
~~~~~~~

Converter c uses ``in_data[48c+47:48c]`` and ``out_data[48c+47:48c]``, with sample k (sub-ADC k, in
time order) in bits ``12k+11:12k``. Sub-ADC index i = 4c + k uses ``trim_data[10i+9:10i]``.

==============  ===  =====  ========  =================================  ==========================
port            dir  width  clock     timing                             value in and after reset
==============  ===  =====  ========  =================================  ==========================
clk_smp         in   1                1.2 GHz (833.33 ps)    
rst_smp_n       in   1      async     active low, minimum 50 ns
in_data         in   192    clk_smp   input delay 292 ps                 ignored while rst_smp
in_valid        in   4      clk_smp   input delay 292 ps                 ignored while rst_smp
out_data        out  192    clk_smp   output delay 434 ps                not defined while out_valid is 0
out_valid       out  4      clk_smp   output delay 434 ps                0
trim_data       out  160    clk_trim  output delay 3.8 ns                0x200 per field within rst_smp      
clk_trim_out    out  1      clk_trim  forwarded clk_trim                 every 8 cycles, also in rst_smp   
clk_ring        in   1                100 MHz, asynchronous
rst_ring_n      in   1      async     active low, minimum 60 ns
ring_in_data    in   48     clk_ring  input delay 4.5 ns                 dropped while rst_ring
ring_in_valid   in   1      clk_ring  input delay 4.5 ns                 dropped while rst_ring
ring_out_data   out  48     clk_ring  output delay 4.5 ns                0
ring_out_valid  out  1      clk_ring  output delay 4.5 ns                0
scan_en         in   1      shift     0 in function mode
scan_in         in   72     shift     bits 16c+15:16c to lane c
scan_out        out  72     shift                                        0 in the RTL
==============  ===  =====  ========  =================================  ==========================

Resets of the two domains are independent. Which outputs each reset touches is given under Resets.

cal_lane
~~~~~~~~

Every lane output comes from a flop, and every input goes to a flop, except that the ring inputs pass the
node's address match and answer multiplexer first. The lane's own clk_smp is the top's gated branch.
``rst_smp`` and ``rst_ring`` are synchronous, active high, already synchronised and registered in the top.

==============  ===  =====  ========  =========================================  =======================
port            dir  width  clock     timing                                     value after reset
==============  ===  =====  ========  =========================================  =======================
clk_smp         in   1                gated lane clock
clk_ring        in   1                ring clock
rst_smp         in   1      clk_smp   into a local flop
rst_ring        in   1      clk_ring  into a local flop
in_data         in   48     clk_smp   from the top's staging register
in_valid        in   1      clk_smp   from the top's staging register
out_data        out  48     clk_smp   from the output register                   not defined while out_valid is 0
out_valid       out  1      clk_smp   from the output register                   0
cap_err         out  64     clk_smp   error of sub-ADC k in [16k+15:16k]         see Lane datapath  
cap_slope       out  64     clk_smp   slope of sub-ADC k in [16k+15:16k]         see Lane datapath  
est_skew        out  64     clk_smp   estimates held at the last epoch end       0
fig_sel         in   2      clk_smp   sub-ADC whose powers are shown
fig_err_pow     out  48     clk_smp   one lane clock after fig_sel               0
fig_slope_pow   out  48     clk_smp   one lane clock after fig_sel               0
fig_epoch       out  8      clk_smp   changes with est_skew at an epoch end      0
ring_in_data    in   48     clk_ring  from the previous node's register
ring_in_valid   in   1      clk_ring  from the previous node's register
ring_out_data   out  48     clk_ring  node register                              0 after rst_ring    
ring_out_valid  out  1      clk_ring  node register                              0 while rst_ring
ring_busy       out  1      clk_ring  from a flop, see Pause and wake            1 while rst_ring
scan_en         in   1      shift
scan_in         in   16     shift
scan_out        out  16     shift                                                0 in the RTL
==============  ===  =====  ========  =========================================  =======================


Register ring
-------------

Ring word
~~~~~~~~~

A word is 48 bits with a separate valid bit. The host fills in command, node, address and, for a write,
data, and sends status 0.

=======  ==========  ==========================================================
bits     field       values
=======  ==========  ==========================================================
47:46    command     0 none, 1 read, 2 write, 3 reserved
45:43    node        0 top, 1 to 4 lanes 0 to 3
42:35    address     register address within the node
34:32    status      set by the addressed node, see below
31:0     data        write data, or read data in the answer
=======  ==========  ==========================================================

======  ============  =======================================================================
status  name          meaning
======  ============  =======================================================================
0       not answered  no node took the word (no such node, or command 0)
1       OK            read data is valid, or the write was accepted
2       BUSY          the node could not take the command now, and nothing changed
3       ERROR         no such register, read-only, write-only, reserved command or illegal value
======  ============  =======================================================================

Path and latency
~~~~~~~~~~~~~~~~

The ring runs from ``ring_in`` through node 0, lanes 0 to 3 (nodes 1 to 4) and a return register in the
top to ``ring_out``. Each node and the return register is one clk_ring register, so a word sampled from
``ring_in`` on clk_ring edge n is sampled from ``ring_out`` on edge n+6. Node k answers on edge n+k.
The ring takes one word every cycle, and words never overtake each other.

The four lanes are one hardened block, so they cannot hold different node numbers. Every lane answers
words for node 1 and passes every word on with its node field less one, and the top's return register
adds four back. A word therefore leaves the ring with the header it was sent with.

A node acts on a word only if it is valid, carries the node's number and a status of 0. Every other word
passes on unanswered, so the host can tell an answered word from one that found no node. As seen at
``ring_out``, an answer differs from the word sent only in its status field and, for a successful read,
its data field.

How a node answers
~~~~~~~~~~~~~~~~~~

Each register is one of three kinds:

- clk_smp register. The value lives in the node's clk_smp logic and has a clk_ring copy. Reads return the
  copy, writes go through the handshake.
- Snapshot register. A read-only clk_ring copy of a clk_smp status value, refreshed by the handshake.
- Ring register. A read-only clk_ring flop that is always current (NODE_STATUS).

A read of a ring register is always answered OK. A read of a copy is answered OK with the copy, or BUSY
while the copies are not valid (see Resets). A write to a clk_smp register or a command register is
accepted, and answered OK, only when no handshake is open and the copies are valid. Otherwise it is
answered BUSY and changes nothing. An address with no register, a write to a read-only register, a read
of SNAPSHOT, command 3 and the illegal values named in the register tables are answered ERROR whatever
the node's state. Unused data bits read as 0 and are ignored on writes.

Handshake
~~~~~~~~~

An accepted write raises the node's request, which the clk_smp side sees through a 2-stage synchroniser.
The clk_smp side takes the held address and data once, executes the command and then raises its
acknowledge. The ring side sees the acknowledge through its own 2-stage synchroniser, loads every copy of
the node from the clk_smp side in one cycle and drops the request. The clk_smp side then drops the
acknowledge, and the handshake is closed when the ring side sees it low. A command executes exactly once
per request.

Counted from the clk_ring edge A at which a node answered OK:

- the clk_smp register holds the new value (and the snapshot is taken) within 12 clk_smp cycles after A,
  also when the lane was paused,
- the copies show it from edge A+5 at the latest,
- the node accepts its next write from edge A+9 at the latest.

On node 0 a READBACK write keeps the handshake open until the data is fetched (see Capture and
readback).


Register map
------------

Addresses 0x1E and 0x1F have the same meaning in every node. Reset values are those of the clk_smp
register and are read after the reload that follows a reset.

Node 0 (top)
~~~~~~~~~~~~

===========  ==============  ======  =========  ========  =====================================================
address      name            access  reset      kind      fields and effect
===========  ==============  ======  =========  ========  =====================================================
0x00..0x0F   TRIM0..TRIM15   RW      0x200      clk_smp   [9:0] code of sub-ADC i = address, on trim_data[10i+9:10i]
0x10         RUN             RW      0x0        clk_smp   [3:0] keep the clock of lane c running (force_run)
0x11         CAPTURE         RW      0x0        clk_smp   [3:0] lanes of the last capture started; a write starts one
0x12         READBACK        RW      0x000      clk_smp   [11:8] select, [7:0] word address; a write starts a readback
0x18         READBACK_LOW    R       0x0        snapshot  readback word [31:0]
0x19         READBACK_HIGH   R       0x0        snapshot  readback word [63:32]
0x1E         SNAPSHOT        W       none       command   any write takes a status snapshot
0x1F         NODE_STATUS     R       0x0        ring      [0] handshake open, [1] copies not valid, [2] readback ready
0x20..0x2F   JITTER0..15     R       0x0        snapshot  [15:0] jitter figure, [23:16] its epoch tag; index i = address - 0x20
0x30         CAPTURE_STATUS  R       0x0        snapshot  [0] capture busy, [3:1] log queue level, [4] log overflow, [14:8] log write pointer
===========  ==============  ======  =========  ========  =====================================================

Illegal values, answered ERROR: CAPTURE with lanes 0, READBACK with select 9 to 15, and READBACK with
select 8 and a word address above 127.

Nodes 1 to 4 (lanes 0 to 3)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

===========  ==================  ======  ======  ========  ======================================================
address      name                access  reset   kind      fields and effect
===========  ==================  ======  ======  ========  ======================================================
0x00         CONFIG              RW      0x08A0  clk_smp   [0] freeze (cfg_freeze), [1] bypass (cfg_bypass), [7:4] mu shift (cfg_mu_shift), [12:8] epoch length log2 (cfg_epoch_log2)
0x1E         SNAPSHOT            W       none    command   any write takes a status snapshot
0x1F         NODE_STATUS         R       0x0     ring      [0] handshake open, [1] copies not valid
0x20..0x23   SKEW0..SKEW3        R       0x0     snapshot  [15:0] skew estimate of sub-ADC k = address - 0x20, two's complement, sign-extended to [31:16]
0x24         EPOCH               R       0x0     snapshot  [15:0] epoch count of the lane
0x30 + 2k    GRADIENT_LOWk       R       0x0     snapshot  [31:0] bits 31:0 of the gradient sum of sub-ADC k
0x31 + 2k    GRADIENT_HIGHk      R       0x0     snapshot  [15:0] bits 47:32 of the gradient sum, sign-extended to [31:16]
0x38 + 2k    SLOPE_POWER_LOWk    R       0x0     snapshot  [31:0] bits 31:0 of the slope power sum of sub-ADC k
0x39 + 2k    SLOPE_POWER_HIGHk   R       0x0     snapshot  [15:0] bits 47:32 of the slope power sum, [31:16] zero
===========  ==================  ======  ======  ========  ======================================================

CONFIG resets to freeze 0, bypass 0, mu shift 10 and an epoch of 2^8 clocks. The legal mu shifts are 8 to
15, and the legal epoch lengths log2 are 8 to 16. A write with either field outside its range is answered
ERROR, and CONFIG keeps its value, bypass included. A smaller mu shift would let the skew loop oscillate (*Lane datapath*, section
Loop stability). The meaning of the fields, and the epoch end at which a new epoch length is applied, are
given in *Lane datapath*.

NODE_STATUS bit 1 is set from a reset until the reload has finished, and bit 0 while any handshake, the reload's
included, is open. Bit 2 reads 0 while bit 1 is set. Bit 1 clears when the reload loads the copies, and bit 0
stays set until the reload's handshake closes. During rst_smp, bit 0 stays set while the ring side still sees the
acknowledge of a handshake that the reset met. An idle node with valid copies reads 0x0, except node 0's bit 2,
which stays set from a fetched readback until the next READBACK write or rst_smp.

The gradient sum of sub-ADC k (k = 0 to 3) is the sum of e*s over the counted words of the last ended
epoch, a 48-bit two's complement value, and its slope power sum the sum of s*s, a 48-bit unsigned value
(``G_k`` and ``P_k`` in the datapath note, section Epoch and counting, where their units are given). Each
is read as two words, HIGH * 2^32 + LOW, and both words come from the same snapshot.


Operation
---------

Writes and reads
~~~~~~~~~~~~~~~~

The host sends a write and looks at the answer. OK means the write will take effect within the bounds
under Handshake. It can read the register back once the handshake has closed (NODE_STATUS bit 0 low),
and the read then returns the written value. A read is answered in the same pass and never waits for
clk_smp, so it also works while a lane clock is stopped.

Status snapshots
~~~~~~~~~~~~~~~~

Status values change on clk_smp at any time, so they are read through a snapshot. A write to SNAPSHOT
copies the node's status values into its clk_smp snapshot registers, and the handshake then carries them
into the copies. Snapshot registers return the last snapshot until the next one, and the reset value
after rst_smp. The host waits for the handshake to close before reading them.

- Lanes: est_skew into SKEW0 to SKEW3, the full epoch count into EPOCH and the held epoch sums into
  GRADIENT and SLOPE_POWER, all taken in one clock, so every value belongs to the same epoch. The four
  skew accumulators sum exactly to four times the half-LSB bias, and each estimate is rounded to 16 bits,
  so the four SKEW values sum to -1, 0, 1 or 2.
- Node 0: the sixteen jitter figures with their epoch tags, the capture busy flag, the log queue level,
  the log overflow flag and the log write pointer.

Bypass
~~~~~~

With CONFIG bit 1 (bypass) set, a lane's ``out_data`` carries each sub-ADC's input sample unchanged, in
place of the corrected sample, with the same latency (Path and latency): the sample leaves in the same field
eight lane clocks after the lane took it, nine clk_smp edges after the top's staging register took it from
the pins, and ``out_valid`` is unchanged. Everything else
goes on as with bypass clear. The differentiator, the correction, the loop error, the skew estimates, the
epoch sums, the jitter figures, ``cap_err``, ``cap_slope`` and the estimate log take exactly the values
that they take with bypass clear, so clearing it gives corrected samples at once, with the estimates
learned meanwhile. Bypass is meant for bring-up and production test, to read each converter's raw
samples.

The setting is taken for a whole word, so the four samples of one ``out_data`` word always come from one
setting. Counted from the clk_ring edge A at which the node answered the CONFIG write OK, and while the
lane's clock runs, CONFIG takes the new value on the fourth clk_smp edge after A, or on the fifth where the
request synchroniser's first stage misses the request (an edge within its setup window of A, or
metastability). The word registered on ``out_data`` on the next clk_smp edge, the fifth or sixth after A,
is the first with the new setting, and every later word has it too. Edge A itself is not counted where a
clk_smp edge coincides with it. A paused lane first gets its clock back through ``ring_busy`` (Pause and
wake), so CONFIG then changes later, within the bound of 12 cycles under Handshake, while no valid word is
in the lane.

A CONFIG write that meets other events is ordered as follows:

- Reset. rst_smp clears bypass with the rest of CONFIG, on the lane clock edge on which it takes
  ``out_valid`` low, or later in the reset where it meets a raised acknowledge of the node (see Resets). A
  word that leaves with ``out_valid`` high before that edge keeps the setting that it
  was registered with, and every word after the reset is corrected until bypass is written again. A write
  lost to rst_smp (see Resets) leaves bypass clear. rst_ring alone leaves bypass as it was, and after the
  reload a read of CONFIG returns it.
- Freeze. Freeze and bypass are written together and take effect on the same clk_smp edge. Bypass
  changes only what leaves on ``out_data``, so a frozen lane with bypass set holds its estimates and
  passes raw samples.
- Epoch end. Bypass takes effect on the edge above whatever the epoch count, unlike a new epoch length,
  which waits for the next epoch end. The epoch sums and figures are the same with either setting.

Trim
~~~~

TRIMi holds the code of sub-ADC i = 4 * lane + k. ``trim_data`` changes only on clk_trim edges, that is
on ``clk_trim_out`` rising edges, which come every 8 clk_smp cycles. Each edge copies all sixteen codes,
so a written code reaches ``trim_data[10i+9:10i]`` on the first clk_trim edge after the clk_smp register
was written, at most 20 clk_smp cycles after the node's OK.

clk_trim keeps running through rst_smp, one edge in every 8 clk_smp cycles, so the reset code 0x200
reaches every field of ``trim_data`` within the minimum reset. The divider is realigned once, in the
first cycle after the synchronised rst_smp falls. From then on the edges fall on clk_smp edges 12, 20,
28 and so on after ``rst_smp_n`` rises. One edge of the old phase can still come on edge 4. The
realignment only lengthens the gap between two edges, so two clk_trim edges are never less than
8 clk_smp cycles apart once rst_smp has been asserted. Before the first reset after power-up the
spacing is not defined.

Capture and readback
~~~~~~~~~~~~~~~~~~~~

A write of a lane mask to CAPTURE starts a capture of those lanes. For 256 consecutive clk_smp cycles each named
lane's ``cap_err`` and ``cap_slope`` words are written into its two history buffers, word a holding the clock a of
the capture. Word a is taken on clk_smp edge x+2+a, where x is the edge on which the CAPTURE write executes (see
Pause and wake), or on edge x+3+a where the capture region's clock was stopped when the write executed, for every
word and lane of one capture alike. The lanes' clocks run for the whole capture. CAPTURE_STATUS bit 0 is high
while a capture runs. A start written while a capture runs is ignored, and CAPTURE keeps the lanes of the running
capture.

Buffers are read one 64-bit word at a time:

1. Write READBACK with the select and the word address. Select 0 to 3 reads the error buffer of lane 0
   to 3, 4 to 7 the slope buffer of lane 0 to 3, and 8 the estimate log.
2. Poll NODE_STATUS until bit 2 (readback ready) is 1. The write cleared it.
3. Read READBACK_LOW and READBACK_HIGH.

The node's handshake stays open until the word has been fetched, so other writes to node 0 answer BUSY
meanwhile. A fetch from a history buffer waits until a running capture has finished, and a fetch from
the log waits until the log queue is empty. When neither is pending the ready bit is set within 8
clk_ring cycles after the OK. Node 0 accepts its next write at most 4 clk_ring cycles after the ready bit
is set. The data stays in READBACK_LOW and READBACK_HIGH until the next readback. A word not written since
power-up reads an undefined value.

Estimate log
~~~~~~~~~~~~

At every epoch end of a lane, that lane's ``est_skew`` (sub-ADC k in bits 16k+15:16k) is pushed as one
64-bit word into a four-entry queue, which writes one word per clk_smp cycle into the 128-entry log at
the write pointer and then advances the pointer, wrapping from 127 to 0. Words are written in order of
arrival, and lanes ending an epoch on the same clock are queued in lane order. The word carries no lane
number. With equal epoch lengths in all lanes, started together, entry 4e + c belongs to lane c.

When the queue is full, the newest word is dropped and the sticky overflow flag is set. It is cleared
only by rst_smp. The write pointer points at the next entry to be written. A word not written since
power-up reads an undefined value.

Jitter figures
~~~~~~~~~~~~~~

JITTERi holds the figure of sub-ADC i = 4 * lane + k as computed by the top's divider after that lane's
epoch end, and the low 8 bits of the lane's epoch count at which its powers were taken. The divider
writes a lane's new figures within 270 clk_smp cycles after the lane's epoch end, and a snapshot taken
after that returns them. The figure's formula and scale are given in *Lane datapath*, section Jitter
error and figure.

Pause and wake
~~~~~~~~~~~~~~

A lane's clock runs while any of these hold: its ``in_valid``, its pipeline not yet drained, its
``ring_busy``, rst_smp, a capture of that lane, a divider read of that lane, or its RUN bit. Otherwise
the clock stops, with ``out_valid`` low and the pipeline empty.

The RUN bit only keeps the clock on. A lane gives the same outputs with the same latency whether it runs
or pauses between bursts, because a stopped lane holds no work and its gate reopens before the next sample
reaches it.

``ring_busy`` is high while the lane's handshake is open, while its copies are reloaded and while
rst_ring is asserted. The top synchronises it and keeps the lane clock running, so a write to a paused
lane completes within the bounds under Handshake. For a write answered OK on clk_ring edge A, ring_busy is
high from edge A for at least 4 clk_ring cycles, because the ring side waits for the acknowledge and then
for its fall through its 2-stage synchroniser, and it is low again by edge A+9 unless another write or a
reset holds it. After either reset it is low again by clk_ring edge 14 after the reset pin rises.

The capture region (the history buffers, the log and their control) has a gate of its own. Its clock runs
while rst_smp is asserted, while a capture runs or waits to start, while a readback waits or is fetched, and
while log words are queued or written.

Each gate has an enable flop on the ungated clk_smp, and the gate's latch passes an edge only while that
flop is set. A condition that holds at clk_smp edge n therefore gives the region edge n+1. If none holds at
edge n, edge n+1 does not reach the region, nor does any later edge until a condition holds again. The
table gives the edges n at which each condition holds. A pin is counted as high at edge k when the top's
flops take it as high on edge k, so a sample with ``in_valid`` high at edge k is taken on edge k.

==============  ================  ===========================================================================
condition       region            holds at edge n
==============  ================  ===========================================================================
in_valid        lane c            ``in_valid[c]`` high at one of edges n-24 to n
ring_busy       lane c            the lane's ``ring_busy`` high at edge n-2
rst_smp         every lane        ``rst_smp_n`` low at one of edges n-28 to n-3
rst_smp         capture region    ``rst_smp_n`` low at edge n-4 or n-3
RUN             lane c            bit c of RUN set. A write executes on one of clk_smp edges 1 to 12 after
                                  its answer edge A and holds from the next edge, and rst_smp clears RUN
capture         its lanes         edges x+1 to x+258, where the CAPTURE write executes on edge x, one of
                                  clk_smp edges 1 to 12 after A
capture         capture region    edges x+1 to x+259, which adds the last buffer write
readback        capture region    from the edge after the READBACK write executes until the word is
                                  fetched, 16 edges at most once no capture runs and the log queue is empty
divider read    lane c            from edge m, the first at which the lane's ``fig_epoch`` differs from its
                                  value at the edge before, until its four figures are taken, by edge m+240
log word        capture region    from edge m, the first at which any lane's ``fig_epoch`` differs from its
                                  value at the edge before, until the words are written, by edge m+8
==============  ================  ===========================================================================

The in_valid row covers the pipeline. A lane with no other condition gets edges k+1 to k+25 after a
sample at edge k, and edge k+26 is the first that it misses. The staging register takes the sample on edge
k and the lane on edge k+1, which its gate passes. The rst_smp rows cover the three synchroniser stages, the
top's copy of the reset and, for a lane, the 24 edges that let its own reset flop fall. The synchronisers
take ``ring_busy`` and ``rst_smp_n`` from another clock, so a change within a setup window of an edge can
move these rows by one edge (see the edge counts at the start of this note).


Requests that meet
------------------

Where two requests meet on one register or resource, the outcome is:

- Two writes to one register. If the second reaches the node while the first's handshake is open, it is
  answered BUSY and changes nothing. Otherwise both take effect in ring order, and the register holds
  the second value.
- A write while a handshake of the node is open, to any of its registers, is answered BUSY and changes
  nothing. Writes to different nodes are independent, and the order in which they take effect is free.
- A read while a handshake of the same node is open returns the copy. It holds the value before the
  write until the copies are loaded at the end of the handshake, and the new value from then on, unless
  rst_smp cuts the handshake (see Resets).
- A readback while a capture runs waits until the capture has finished, and only then fetches the word.
  The ready bit shows when the word is in READBACK_LOW and READBACK_HIGH.
- A log readback while log words are queued waits until the queue has drained.
- A pause during a capture. The lane's clock keeps running until the capture ends.
- A wake in the cycle a pause takes effect. ``in_valid`` goes straight into the gate's enable flop, so
  the gate reopens on the next clock, and the top's staging register keeps the first sample. No sample
  is lost.
- A ring write to a paused lane. ``ring_busy`` keeps the lane clock on until the handshake closes. The
  value is in effect within 12 clk_smp cycles after the OK, and the copy shows it from edge A+5.
- A status read returns the last snapshot, however old. A read in the same pass as the SNAPSHOT write
  returns the previous snapshot.
- A capture start and a readback cannot meet, because the readback keeps node 0 busy.


Resets
------

``rst_smp_n`` and ``rst_ring_n`` are asynchronous and active low. Each passes a synchroniser in its own
domain (three stages on clk_smp, two on clk_ring), then a registered copy per lane in the top and a local
flop in the lane, and is used synchronously. Both clocks must run while either reset is asserted.

rst_smp_n alone
~~~~~~~~~~~~~~~

Every clk_smp register returns to its reset value: CONFIG, TRIM, RUN, CAPTURE, READBACK, the snapshot
registers, the datapath, the capture and log control, the divider and the trim divider. The clk_ring
side of every node keeps running:

- It sees rst_smp through a 2-stage synchroniser, clears any open request and answers BUSY for every
  clk_smp and snapshot register. Its copies are not valid from then on.
- rst_smp cuts a handshake whose acknowledge has not risen, and that handshake loads no copy. An
  acknowledge that has risen stays high until the ring side has dropped its request, after loading the
  copies once or after clearing the request on seeing the reset. The node's clk_smp and snapshot
  registers keep their values while the acknowledge is high and take their reset values after it falls,
  within the minimum reset. Until the node answers BUSY, a read returns the copy from before the write or
  that one load, and never a mix of the two or of a value and a reset value.
- When rst_smp has ended, it reloads its copies through one handshake and answers BUSY until that is
  done. A read then returns the reset value. A word that reaches ``ring_in`` before ``rst_smp_n`` rises,
  and more than 4 clk_ring cycles after it fell, is still answered BUSY for these registers.
- A write answered OK shortly before rst_smp, or in the first 4 clk_ring cycles after ``rst_smp_n``
  falls, is lost with every other clk_smp value.
- ``in_valid`` is ignored while rst_smp is asserted. Samples are taken again from clk_smp edge 5 after
  ``rst_smp_n`` rises.

rst_ring_n alone
~~~~~~~~~~~~~~~~

Every ring register, request and ``ring_busy`` returns to its reset value, and the ring drops the words
it holds. The clk_smp registers keep their values, and so does a readback that is being fetched.

- ``ring_busy`` is held high, so every lane's clk_smp side sees its request fall and drops a pending
  acknowledge.
- When rst_ring has ended, each node waits until its synchronised acknowledge is low, then reloads its
  copies through one handshake and answers BUSY until that is done. A read then returns the value in
  effect. On node 0 the reload also brings back the readback ready bit and data, and it waits for a
  fetch that was still running.
- Words are taken again from clk_ring edge 5 after ``rst_ring_n`` rises, and a word sent at edge 4 is
  still dropped. Words sent on clk_ring edges 1 to 4 after ``rst_ring_n`` falls can still execute with
  their answers dropped, and from edge 5 every word is dropped. A write whose answer had not reached
  ``ring_out`` when ``rst_ring_n`` fell has either executed once or not at all, and the host reads the
  register to know which. A write whose OK had reached ``ring_out`` has executed once.

Both together
~~~~~~~~~~~~~

Every register returns to its reset value, and the outcome is that of rst_smp_n alone followed by the
reload. The reload starts when the later of the two has ended, and words are dropped and taken again as
under rst_ring_n alone.

After either reset, a read of a clk_smp or snapshot register is answered BUSY, or OK with the value in
effect, and every write is answered BUSY, or OK and executed exactly once. Counted at ``ring_in`` from
the rising edge of the reset pin, reads are answered OK again from clk_ring edge 11, and writes are
accepted again from clk_ring edge 14. One case takes longer: after rst_ring_n alone, node 0 reloads only
when a READBACK that waits for a running capture has fetched its word, which can add up to 256 clk_smp
cycles and about 5 clk_ring cycles.

Minimum lengths
~~~~~~~~~~~~~~~

A reset must be long enough to clear every pipeline and to close every handshake that it cuts. The
pin-to-flop delays are equal for the assertion and the release, so they do not count, except one cycle
of synchroniser uncertainty.

rst_smp_n must stay low for at least 50 ns (60 clk_smp cycles at 833.33 ps, 54 at 941.18 ps, 5 clk_ring cycles):

================================================================  ===========  ==========
step                                                              clk_smp      clk_ring
================================================================  ===========  ==========
rst_smp through the node's 2-stage synchroniser, one for phase                 3
request cleared                                                                1
request low through the clk_smp synchroniser, one for phase       3
acknowledge low                                                   1
clk_smp and snapshot registers take their reset values            1
lane gate opening, which shortens the lane's copy of rst_smp      3
synchroniser uncertainty at the pin                               1
total                                                             9 (7.5 ns)   4 (40 ns)
================================================================  ===========  ==========

The total is 47.5 ns (48.5 ns at 941.18 ps), or 48.9 ns with clk_ring at 10.1 ns, and we round it up to 50 ns. The
same steps keep a stale request from executing after the release. The lane pipeline (flushed by 16 lane clocks,
*Lane datapath*) and the 3-stage clk_smp synchroniser are cleared well within this. ``trim_data`` takes the
reset codes on the first clk_trim edge in rst_smp, at most 8 clk_smp cycles after the top's copy of rst_smp
rises, so 50 ns also covers the trim outputs.

rst_ring_n must stay low for at least 60 ns (6 clk_ring cycles, 72 clk_smp cycles at 833.33 ps, 64 at 941.18 ps):

================================================================  ===========  ==========
step                                                              clk_smp      clk_ring
================================================================  ===========  ==========
ring registers, request and ring_busy take their reset values                  1
top synchronises ring_busy and opens the lane clock               5
lane sees the request low and drops the acknowledge               4
(together less than one clk_ring cycle)                                        1
acknowledge low through the 2-stage synchroniser, one for phase                3
synchroniser uncertainty at the pin                                            1
total                                                                          6 (60 ns)
================================================================  ===========  ==========

When both are asserted together, each must meet its own minimum.
