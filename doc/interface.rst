Visor-FSI interface
===================

The block has two data interfaces. The front end drives one 512-bit word per
line clock cycle with no ready, carrying four symbols per polarization of four
subcarriers, and configuration packets in-band. The FEC takes one 128-bit word
per subcarrier and FCLK cycle with no ready. Inside the block, each lane talks
to the top over a forward link and three valid/ready links. The frame format,
the search and the pipelines are described in the specification. This document
gives what you see at the ports and registers.

Top ports
---------

.. list-table:: ``visor_fsi`` ports
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``fe_data``
     - in
     - 512
     - line
     - sample or configuration word, ``[128s + 32k +: 32]`` is symbol ``s`` of
       subcarrier ``k`` as ``{Y_Q, Y_I, X_Q, X_I}``
   * - ``fe_valid``
     - in
     - 1
     - line
     - a word is present
   * - ``fe_ctrl``
     - in
     - 1
     - line
     - the word is a configuration word
   * - ``fec_data``
     - out
     - 512
     - FCLK
     - ``[128k +: 128]`` is subcarrier ``k``'s payload word, same symbol layout
   * - ``fec_valid``
     - out
     - 4
     - FCLK
     - bit ``k``: subcarrier ``k``'s word is present
   * - ``fec_sof``
     - out
     - 4
     - FCLK
     - bit ``k``: the word is the first of a frame
   * - ``fec_id``
     - out
     - 16
     - FCLK
     - ``[4k +: 4]``: hub ID of subcarrier ``k``'s current frame
   * - ``fec_lock``
     - out
     - 4
     - FCLK
     - bit ``k``: lane ``k`` is locked
   * - ``lclka``, ``lclkb``
     - in
     - 1
     - 
     - line clocks of mode A (1.0 GHz) and mode B (750 MHz)
   * - ``fclk``
     - in
     - 1
     - 
     - FEC clock, 1.0 GHz
   * - ``sclk``
     - in
     - 1
     - 
     - scan shift clock, 200 MHz
   * - ``mode_sel``
     - in
     - 1
     - async
     - 0 selects LCLKA, 1 selects LCLKB
   * - ``lrst_n``
     - in
     - 1
     - async
     - line reset, active low
   * - ``frst_n``
     - in
     - 1
     - async
     - FCLK reset, active low
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 selects SCLK in every clock mux
   * - ``scan_en``
     - in
     - 1
     - SCLK
     - scan shift enable, also the test enable of every clock gate
   * - ``scan_in``, ``scan_out``
     - in, out
     - 20
     - SCLK
     - chains ``4k`` to ``4k+3`` are lane ``k``'s, 16 to 19 the top's

Sample bus
----------

A cycle with ``fe_valid`` high and ``fe_ctrl`` low carries a sample word. One
with both high carries a configuration word. A cycle with ``fe_valid`` low is
idle, and ``fe_ctrl`` and ``fe_data`` are then ignored. The block takes a word in
every cycle in both modes. There is no ready, and no word is lost while the
block is out of reset and not switching mode.

Sample words are numbered from 0 after each reset and each mode switch. Word
``n`` carries lane symbols ``4n`` to ``4n + 3`` of every subcarrier, and a
frame's phase is the lane symbol index at which its training word starts,
modulo 2048. Idle and configuration cycles do not advance the count, so you can
place them anywhere, inside a frame or a training word included, without
changing what is delivered.

In this document cycle ``n`` is the line clock period that begins with edge
``n``, and a word on the pins in cycle ``c`` is captured by the lanes at edge
``c+1``.

FEC bus
-------

Each subcarrier has its own ``fec_valid`` bit and delivers its words in order.
A locked subcarrier delivers 496 words per frame, the first with ``fec_sof``
high, and its words are spread over the frame's 512 line cycles at most. The
FEC must take every word in the cycle it is valid. While the subcarrier's
``fec_valid`` bit is low, ``fec_sof`` is low and the subcarrier's 128 bits of
``fec_data`` hold the last word delivered, so they do not toggle between words.
They are undefined until the first word after power-up, and a reset can leave
there a word that was being read out of the FIFO as the reset began.

A delivered word holds four payload symbols. Output word ``j`` of a frame whose
training word starts at lane symbol ``P`` holds lane symbols ``P + 64 + 4j`` to
``P + 67 + 4j``, with X and Y exchanged when the lock's swap bit is set. It is
written into the FIFO at the seventh line edge after the pin cycle of the
sample word that holds lane symbol ``P + 320 + 4j``, and appears on
``fec_valid`` after the fourth FCLK edge that follows (the fifth when the first
one meets the pointer synchronizer's setup window).

``fec_id[4k +: 4]`` is loaded with the frame's ID at the word with ``fec_sof``
high and holds until the next such word. It is 0 after either reset.
``fec_lock[k]`` is lane ``k``'s LOCKED state, registered on the line clock and
passed through a two-stage synchronizer and an output register on FCLK. The
lock decision is the line edge at which ``set_valid`` rises, two edges after
the top takes the report (Sequencer behaviour). ``fec_lock`` follows it by one
line edge and three FCLK edges (four when the change meets the synchronizer's
setup window), so it rises before the frame's first word. It falls the same way
at the decision that drops the lock and at a mode switch. Words of a frame that
had started are still delivered after it falls.

Either reset clears ``fec_valid``, ``fec_sof``, ``fec_id`` and ``fec_lock`` on
FCLK, and its fall reaches these registers, and every FCLK register behind
them, only through a two-flop synchronizer on FCLK. The whole FEC bus therefore
changes only on FCLK rising edges and only from timed FCLK paths. The four
outputs are low from the third FCLK rising edge after ``lrst_n`` or ``frst_n``
falls at its pin (the fourth at the latest, when the fall meets the
synchronizer's setup window) until the FIFOs' read side leaves reset. A word
delivered before that edge is a whole word of the stream. While FCLK is
stopped the outputs hold their values, and the FCLK side takes neither reset.

Configuration
-------------

Packets
~~~~~~~

A packet is a header word followed by ``L`` body words (1 to 4). Its words are
configuration words, which need not be in consecutive cycles, so idle cycles
may fall between them. A sample word ends a packet. Only bits ``[127:0]`` of a
configuration word are used, which the top reassembles from the four lanes'
symbol-0 fields. Bits ``[511:128]`` are ignored.

.. list-table:: Packet words
   :header-rows: 1

   * - word
     - bits
     - content
   * - header
     - ``[15:0]``
     - ``16'h5A3C``
   * - header
     - ``[18:16]``
     - ``L``, the number of body words (1 to 4)
   * - header
     - ``[63:19]``
     - 0
   * - header
     - ``[127:64]``
     - XOR of bits ``[63:0]`` of the ``L`` body words
   * - body
     - ``[7:0]``
     - register address
   * - body
     - ``[15:8]``
     - 0
   * - body
     - ``[47:16]``
     - data, of which the register's width is used from bit 16 up and the
       rest is ignored
   * - body
     - ``[63:48]``
     - 0
   * - body
     - ``[127:64]``
     - ignored

All writes of a good packet are committed together. If the last body word is
on the pins in cycle ``c``, the registers change at edge ``c + 4``. When two
body words of one packet address the same register, the later one wins.

A packet is malformed when its sync field is wrong, ``L`` is 0 or more than 4,
a reserved bit is set, an address is unknown, or the checksum does not match.
It is truncated when a sample word arrives before its last body word. Neither
writes anything. After a malformed word the parser drops every configuration
word until the next sample word, so a packet that follows a malformed one
without a sample word in between is dropped too. After a good packet the next
configuration word is taken as a header. A reset or a mode switch discards a
packet that has not been committed.

Registers
~~~~~~~~~

.. list-table:: Configuration registers
   :header-rows: 1

   * - address
     - name
     - width
     - reset
     - effect
   * - ``0x01``
     - THRESH
     - 16
     - 10368
     - a report counts as a hit when its metric is at or above THRESH
   * - ``0x02``
     - MISS_LIMIT
     - 4
     - 3
     - consecutive misses that drop a lock (a write of 0 is stored as 1)
   * - ``0x03``
     - LANE_EN
     - 4
     - ``4'hF``
     - bit ``k`` lets lane ``k`` search and lock
   * - ``0x04``
     - ID_MASK
     - 16
     - ``16'hFFFF``
     - bit ``x`` lets the search visit ID ``x`` (a write of 0 is stored as
       ``16'hFFFF``)

LANE_EN and ID_MASK control the search only. Every lane forwards its samples and
configuration words whatever its LANE_EN bit. The registers have no read path.
When each new value takes effect is given under Collisions.

THRESH resets to 10,368 from release 1.2, which is ``216*A`` for a training
amplitude ``A`` of 48 at the lane input. Release 1.1 reset it to 6,144, half
the matched metric, and a lane could then lock to another ID where the two
training words overlap in part (Visor-FSI specification, Search threshold).
A window that matches its training word gives ``256*A``, so THRESH must
follow the amplitude that the front end delivers:

- Write THRESH to ``216*A`` when the training amplitude is not 48.
- A lane finds its own ID while its amplitude is at least 27/32 of the ``A``
  for which THRESH was written, and the worst partial overlap keeps the
  chance of a false lock under ``1e-8`` per pass while the amplitude is at
  most 1.2 times ``A``. Write THRESH again when the amplitude leaves that
  range.
- A matched window at amplitude 40 or less stays below 10,368, so a setup
  that relied on the reset value at such amplitudes must now write THRESH.

Nothing else changes at the ports. The search schedule and its time, the
relock after a mode switch and every other register are as in release 1.1.

Lane ports
----------

``visor_lane`` has one parameter, ``LAGS``, which the top never overrides. Its
links follow the naming of "AMBA AXI Module 15: Reusable AXI RTL Templates",
section 3, Naming and Interface Conventions. A port named ``s_`` receives
transfers and one named ``m_`` sends them.

.. list-table:: ``visor_lane`` ports
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``lclka``, ``lclkb``, ``sclk``
     - in
     - 1
     - raw clocks into the lane's own clock mux
   * - ``lrst_n``
     - in
     - 1
     - raw line reset, used only by the mux flops
   * - ``test_mode``
     - in
     - 1
     - selects SCLK in the lane's mux
   * - ``scan_en``
     - in
     - 1
     - scan shift enable and clock-gate test enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - scan chains, stitched after synthesis (the RTL ties ``scan_out`` to 0)
   * - ``s_clk_sel``
     - in
     - 1
     - mux select from the top's register, 0 LCLKA, 1 LCLKB
   * - ``m_clk_state``
     - out
     - 2
     - ``{b_on, a_on}`` of the lane's mux
   * - ``s_rst``
     - in
     - 1
     - released line reset, active high, synchronous to the line clock
   * - ``s_flush``
     - in
     - 1
     - mode-switch flush, level, retimed inside the lane
   * - ``s_smp_data``
     - in
     - 128
     - the lane's sample slice, symbol ``s`` in ``[32s +: 32]``
   * - ``s_smp_valid``, ``s_smp_ctrl``
     - in
     - 1
     - ``fe_valid`` and ``fe_ctrl``
   * - ``m_smp_data``
     - out
     - 128
     - forward register (stage 2)
   * - ``m_smp_valid``, ``m_smp_ctrl``
     - out
     - 1
     - flags of the forward register
   * - ``m_smp_cnt``
     - out
     - 9
     - sample count of the forwarded sample word, modulo 512
   * - ``s_cmd_valid``, ``s_cmd_ready``
     - in, out
     - 1
     - search command handshake
   * - ``s_cmd_id``, ``s_cmd_group``
     - in
     - 4, 4
     - ID and lag group of the search step (a group of ``GROUPS`` or more
       runs slot 0 alone)
   * - ``s_chk_valid``, ``s_chk_ready``
     - in, out
     - 1
     - check command handshake
   * - ``s_chk_id``, ``s_chk_phase``, ``s_chk_en``
     - in
     - 4, 11, 1
     - ID and phase to check, 1 arms and 0 disarms
   * - ``m_pk_valid``, ``m_pk_ready``
     - out, in
     - 1
     - report handshake
   * - ``m_pk_kind``
     - out
     - 1
     - 0 search step report, 1 check report
   * - ``m_pk_id``
     - out
     - 4
     - ID of the search command or of the check arming that the report answers
   * - ``m_pk_metric``
     - out
     - 16
     - best metric
   * - ``m_pk_phase``, ``m_pk_swap``
     - out
     - 11, 1
     - phase and swap of the best window (a check reports its own phase)

Lane links
----------

A sender on a valid/ready link holds valid and its payload unchanged until it
sees ready in the same cycle, and a transfer takes place in every cycle in
which both are high. On the check and report links valid never waits for
ready. On the search-command link the sequencer raises ``s_cmd_valid`` only in
the cycle after it sees ``s_cmd_ready`` high, and drops it after each transfer.
This link cannot deadlock, because ``s_cmd_ready`` never waits for
``s_cmd_valid``.

The forward link has no handshake. Stage 1 captures the pin word one edge after
its pin cycle and stage 2 one edge later, with ``m_smp_valid`` and
``m_smp_ctrl``, and the top takes every forwarded word. ``m_smp_cnt`` counts
sample words at stage 1 from 0 after a reset or flush and is meaningful only
for sample words.

.. list-table:: Lane timing
   :header-rows: 1

   * - event
     - edge
   * - stage 1 captures the word of pin cycle ``c``
     - ``c+1``
   * - ``m_smp_*`` carry that word
     - ``c+2``
   * - ``m_pk_valid`` rises with a check report, ``c`` being the pin cycle of
       the word that holds the window's last symbol
     - ``c+7``
   * - ``m_pk_valid`` rises with a search report, ``c`` being the pin cycle of
       the word that holds the step's last symbol
     - ``c+10``, or ``c+11`` when a check report takes the link in that cycle
   * - ``s_cmd_ready`` rises after both command entries were held
     - ``c+10`` of the step that frees its entry

The lane holds two search commands, and ``s_cmd_ready`` is high while one
entry is free. A command keeps its entry until its step report is made. The
step start rule is given in the specification (Schedule).

``s_chk_ready`` is high except during the lane's clear, so a check command is
taken at once. A check command accepted at edge ``A`` applies from the first
sample word on the pins in cycle ``A`` or later, and every window of the new
arming starts at or after that word's first symbol. Any check command, arm or
disarm, drops a running window whose last word is on the pins in cycle ``A``
or later, without a report. A window whose last word was on the pins before
cycle ``A`` still reports, with the ID and phase it was armed with.

The lane has one buffer for each kind of report behind its link register. A
check report goes to the link before a search report, and a buffered report
goes before a new one of its kind. A report on the link is held until it is
taken and is never replaced by another. A report that finds the buffer of its
kind still full is dropped, but one made at the edge at which the buffered
report of its kind moves to the link takes the buffer. Neither kind reports in
two cycles in a row, so while the top takes every report no report waits more
than two cycles and none is dropped. Only ``m_pk_kind`` of the payload is
reset, to 0.

Between two clears the lane answers every accepted search command with exactly
one search report, in the order in which the commands were accepted, and with
the command's ID. The report carries no group, because the top knows the
group of every command it sent. The phase of a search report lies in its
command's group: ``phase mod 64`` is the group's base offset plus 0 to
``LAGS-1``, or the base offset alone for a group of ``GROUPS`` or more. A check
report carries the ID and phase it was armed with.

The lane's clear is one register of ``s_rst`` or the retimed flush. It is high
in cycle ``t`` when ``s_rst`` was high in cycle ``t-1`` or ``s_flush`` in cycle
``t-3``. While it is high the lane takes no pin word and clears its stages,
sample count, commands, steps, check arming and report buffers.
``m_smp_valid``, ``m_pk_valid``, ``s_cmd_ready`` and ``s_chk_ready`` are
registered and are already low in the first cycle of the clear. The first pin
word taken after a clear is the one in the first cycle with the clear low.

No report made before a clear reaches the top after it. The top takes no
report while its own reset or flush is high and empties its report queues
then. After a reset the lane's clear ends in the same cycle as the top's
reset, and ``m_pk_valid`` is low in the first cycle after it. After a flush
the lane's clear ends three cycles after the top's flush, and ``m_pk_valid``
stays low in the four cycles after the flush falls, which are the first
cycles in which the top takes reports again. The top therefore does not
compare a search report with the commands it sent.

Sequencer behaviour
-------------------

The top takes every report (``m_pk_ready`` is high except in reset and flush)
into a two-entry queue for each lane, and selects one report per cycle, from
the lowest-numbered lane that has one queued. A report is selected in the cycle
that begins with the edge at which the top takes it, one cycle later for each
report decided ahead of it, and is decided in the cycle after that.

After a reset or a mode switch, the sequencer sends every lane in LANE_EN a
search command whenever the lane's ``s_cmd_ready`` is high, by the rule of the
search-command link (Lane links). A command is taken two edges after
``s_cmd_ready`` rises. The sequencer ignores ``s_cmd_ready`` in the cycle that
begins with the edge at which a packet is committed, whatever registers it
writes, so a command due then is taken one edge later. A lane's search pointer
starts at its warm ID in the current mode, or at ID 0 when it has none, and at
group 0. It takes groups 0 to ``GROUPS-1`` of an ID, then the next ID in
ID_MASK in rising order with wrap. The pointer is checked against ID_MASK at
each command, and an ID that is not in the mask is passed over for the next one
that is, starting at group 0. The warm ID of a lane and mode is the last ID the
lane locked in that mode. Warm IDs are kept through a mode switch and cleared
by a line reset.

A search report is used only while its lane is in SEARCH and only when its ID
is in ID_MASK. A search report whose metric is at or above THRESH makes its ID
the lane's candidate (CONFIRM), and the top arms the lane's check slot with the
reported ID and phase. While the lane is in CONFIRM its search goes on, and its
search reports are dropped. A check report is used only when its ID and phase
match the lane's arming. The next window at the candidate's phase confirms it
when its metric is at or above THRESH, and the lane locks (LOCKED) with the
candidate's ID and phase and the check report's swap. A check report below
THRESH drops the candidate and disarms the check slot, and the lane returns to
SEARCH.

A locked lane receives no further search commands. Commands already in the
lane run out, and their reports are dropped. The check slot reports every
frame. A check report at or above THRESH is a hit and clears the miss count,
and a hit whose swap differs from the lock's loads the deframer with the new
swap. A report below THRESH is a miss. The frame of a miss is still delivered
until the miss count reaches MISS_LIMIT. The lock then drops, the check slot is
disarmed, the deframer is loaded with ``active = 0``, the frame of that miss is
not delivered, and the lane searches again from its warm ID at group 0.

The deframer is loaded only at a lock, at a swap change under lock and at a
deactivation. The lane takes the check command three edges after the top takes
the report that made the candidate, and ``set_valid`` rises two edges after the
top takes the confirming or checking report. Each is one edge later for every
report ahead of it in lane order, seven at most.

The first frame delivered after a lock is the frame whose training word
confirmed it. The specification (Lookahead reader) derives the margin.

Resets
------

.. list-table:: Effect of each reset
   :header-rows: 1

   * - reset
     - line side
     - FCLK side
   * - ``lrst_n`` alone
     - every line clock stops and restarts on LCLKA, configuration registers
       and warm IDs return to reset values, locks and all lane and sequencer
       state are cleared, sample counts restart
     - the FIFOs are emptied, and ``fec_valid``, ``fec_sof``, ``fec_id`` and
       ``fec_lock`` are low (FEC bus) until the line side locks and delivers
       again
   * - ``frst_n`` alone
     - search and locks carry on, and the first frame delivered is the first
       whose payload start word is read from the lookahead buffer at or after
       the line edge at which the FIFO write side leaves reset
     - the FIFOs are emptied, the outputs are low (FEC bus), output resumes
       with that frame's first word and ``fec_sof``, and ``fec_lock`` shows the
       locks again a few cycles after the release
   * - both
     - as ``lrst_n`` alone
     - as ``lrst_n`` alone

Both resets are asynchronous at the pins, and they may be asserted and released
in either order. While a reset is active no port behind it takes a transfer. At
the pins, the first word the block takes after ``lrst_n`` rises is the one in
the cycle that ends with the ninth rising LCLKA edge after the rise, counting
the first edge after the rise as the first. When the rise meets the setup
window of the muxes' reset synchronizers, it is the tenth. A sample or
configuration word in that cycle is taken like any other, and words before it
are ignored. After a line reset the block runs on LCLKA, and a high
``mode_sel`` starts a mode switch at once, so with ``mode_sel`` high at the
release the words are dropped until the lanes' clear after that switch ends
(Mode switch). An FCLK reset alone does not touch the line side, so the sample
bus takes words as always.

Inside the block, the lanes' ready outputs are registers on the line clock,
which stops while ``lrst_n`` is low. A check or search command that the top
presents when ``lrst_n`` falls can therefore be taken by a lane at the first
line edge after the release. The lane's clear discards it in the same cycle,
and the top's sequencer starts afresh, so no command of the old state has any
effect.

``lrst_n`` must stay low for at least 8.0 ns (8 LCLKA or 6 LCLKB cycles), and
``frst_n`` for at least 4.0 ns (4 FCLK or 3 LCLKB cycles). When both are
applied together, 8.0 ns holds. ``lrst_n`` clears the line side at once, and
the line side's FIFO reset that it asserts stays low until after the release,
so FCLK sees it whatever the pulse length. ``frst_n`` is taken by a synchronizer
on FCLK, so FCLK must run while it is low and it must span two FCLK rising
edges; 4.0 ns spans four. The FCLK side then holds its request to the line side
until the line side's FIFO reset is seen back on FCLK, so the FIFOs are emptied
whole however the two clocks fall. Beyond that, every flop that a reset must
clear either resets asynchronously or is cleared by the fixed sequence that
runs after the release (specification, Resets), so the length of the pulse
does not change what is cleared. The lengths also let the clock gates whose
enables were cleared finish the pulse in progress, which takes at most half an
LCLKB cycle (0.67 ns). The testbench applies exactly these lengths.

Mode switch
-----------

A change of ``mode_sel`` flushes the top and every lane. ``mode_sel`` is
asynchronous, and a change during a switch is handled after the switch ends.
Words up to the cycle of the change are taken (up to the next cycle when the
change meets the setup window of the mode synchronizer), and a packet whose
last word is among them is committed. Later words are dropped and not counted
until the lanes' clear ends, three cycles of the new clock after the flush
falls, and a packet cut there writes nothing. The flush clears every lane's
stages, sample count, report, current and pending commands, step state and
check arming, and it stops the deframers at once. The sequencer's lane states
are reset at the edge after the flush rises, which drops every lock. A lock
that takes effect at or before the edge at which the flush rises makes its ID
the lane's warm ID in the old mode, and no later lock is taken. Words already
in the FIFOs are still delivered, so the FEC can see a frame shorter than 496
words, and the next word it sees starts a frame with ``fec_sof``. After the
flush every lane searches from its warm ID of the new mode. After a return to a
mode in which a lane had locked, that lane relocks within one full search. The
sequence and its duration are given in the specification (Mode switch).

Collisions
----------

.. list-table:: Requests that meet on one resource
   :header-rows: 1

   * - case
     - outcome
   * - THRESH written while reports arrive
     - each report is compared with THRESH as it stands in the cycle in which
       the report is selected (Sequencer behaviour)
   * - MISS_LIMIT written under lock
     - a miss is compared with MISS_LIMIT as it stands in the cycle in which
       the report is decided, so a lane whose count already reaches a new value
       drops its lock at its next miss, not at the write
   * - LANE_EN clears a lane's bit
     - the lane is turned off at the edge after the register changes (edge
       ``c+5`` for a packet whose last word is on the pins in cycle ``c``). A
       candidate is dropped and the check slot disarmed, and a confirming
       report decided in cycle ``c+4``, in which the register changes, does not
       lock the lane or set its warm ID. A lock is dropped and the deframer
       stops at the next payload start (a frame being delivered is finished),
       and commands already sent still run and their reports are discarded
   * - LANE_EN sets a lane's bit
     - the lane searches from its warm ID and takes its first search command at
       edge ``c+8`` (``c`` as in the row above), or two edges after
       ``s_cmd_ready`` rises when that is later
   * - ID_MASK written while lanes search
     - a lane moves off an ID that left the mask at its next command, commands
       already sent run out, and a search report is discarded when its ID is
       outside ID_MASK as it stands in the cycle in which the report is
       selected. A candidate or lock on such an ID is kept
   * - two lanes report one ID at or above THRESH
     - the first report decided makes the candidate. A later search report for
       that ID from another lane displaces it with a strictly greater metric,
       or with an equal metric from a lower-numbered lane, and the displaced
       lane is disarmed and returns to SEARCH. A locked ID is never displaced,
       and other lanes' reports for it are discarded
   * - a stronger report for a lane's own candidate
     - search reports of a lane in CONFIRM are not used, so a stronger peak
       in the same lane is taken only after the confirmation has failed
   * - reports of two lanes in one cycle
     - both are taken into their queues, and the lower-numbered lane's report
       is decided first
   * - a check and a search report ready in one lane
     - the check report goes first, the search report is held until accepted
   * - a report and a flush in one cycle
     - the flush wins, the top takes no report while the flush is active, and
       the lane's clear drops the report
   * - a mode switch with a report pending and a command in flight
     - the flush clears both in every lane, no lane offers a report until its
       clear has ended, and the first search report after the switch answers
       the first command sent after it
   * - a check command while a check window runs
     - a window whose last word is on the pins in the cycle of the accepting
       edge or later is dropped without a report, and the new arming starts
       with the first sample word of that cycle or later
   * - a disarm with a check report already made
     - the report is still sent and the top drops it
   * - a false candidate
     - the check window is below THRESH, the candidate is dropped, and the
       search slots, which never paused, carry on with no step lost
   * - a swap change under lock
     - a check report at or above THRESH whose swap differs from the lock's
       loads the deframer, which applies it from that frame's payload, while
       a miss's swap is ignored
   * - deframer settings change during a frame
     - settings with the same phase apply at the next payload start, so the
       frame is finished with its old settings. Settings with a new phase
       apply at that phase's next payload start and cut the frame short, so
       the FEC sees fewer than 496 words and then a word with ``fec_sof``
   * - two settings before the first applies
     - the second replaces the first
   * - a FIFO at full
     - the word is dropped, which cannot happen while FCLK runs at 1.0 GHz
       because the deframer writes at most 496 words in 512 line cycles
   * - a FIFO at empty
     - ``fec_valid`` for that subcarrier is low
   * - ``fec_sof`` and ``fec_id`` through the FIFO
     - each entry carries its start-of-frame flag, and ``fec_id`` is loaded
       only with a flagged word, so both stay with their word
   * - a word in the first cycle after a line reset
     - it is taken, whether sample or configuration word
   * - a word in the first cycle after an FCLK reset
     - sample and configuration words are taken as always, and the FEC sees
       its first word at the next frame start
   * - a packet ended early by a sample word
     - nothing is written and the sample word is taken normally
