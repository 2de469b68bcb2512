Conilurus-ENC interface
=======================

``enc_top`` takes the TX symbols of four pairs and a management stream on
``tx_clk``, and each of its four lanes (``enc_lane``) takes the AFE samples
of its pair and returns cancelled samples on its own ``rx_clkN``. Everything
that passes between the tx domain and a lane's rx domain goes through that
lane's two FIFOs, and register requests and their answers ride in the same
words as the symbols and the block residuals. The arithmetic behind the
cancelled samples is in the plan (doc/plan.rst).

Conventions
-----------

A cycle is one period of the clock named with the signal (0.9375 ns). Every
clock carries three symbols or three samples per cycle. Within a cycle,
symbol or sample 0 is the earliest and sits in the lowest bits of its bus.
A symbol is a 4-bit code ``a`` whose level is ``2a - 15`` (-15 to 15, odd).
AFE samples are 10-bit two's complement. Cancelled samples are 12-bit two's
complement. Bit fields are written ``[msb:lsb]``. "Sampled high at edge e"
means the value before edge e met setup.

Tx edges are counted from the tx domain's reset: tx edge t captures TX word
t, where word 0 is the first word captured after the tx domain leaves reset,
and word t sits in slot t mod 16 of block t div 16. Rx edge t of lane N is
the rx edge that follows tx edge t by the lane's phase. A word of a
valid/ready stream moves at the edge at which its valid and ready are both
high, and a request's last word is its header for a read and its data word
for a write. Tx edge d is the edge at which a request's last word moves.

Top ports
---------

Budgets count from the mean clock arrival at the top's port registers.
Minimum input and output delays are 0.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Description
   * - ``tx_clk``
     - in
     - 1
     -
     - south, beside the keep-out
     - TX clock, 1,066.7 MHz
   * - ``rx_clk0`` .. ``rx_clk3``
     - in
     - 1
     -
     - south
     - receive clock of pair N, mesochronous to ``tx_clk``
   * - ``scan_clk``
     - in
     - 1
     -
     - north
     - scan shift clock, 100 MHz
   * - ``por_n``
     - in
     - 1
     - asynchronous
     - south
     - power-on reset, active low; clears and aligns the FIFO pointers
   * - ``tx_rst_n``
     - in
     - 1
     - asynchronous
     - south
     - reset of the tx domain, active low
   * - ``rx_rst_n0`` .. ``rx_rst_n3``
     - in
     - 1
     - asynchronous
     - south
     - reset of the rx domain of lane N, active low
   * - ``tx_ref_data``
     - in
     - 48
     - tx_clk
     - north
     - TX symbols, pair N in bits ``[12N+11:12N]``; 470 ps input
   * - ``mgmt_in_data``, ``mgmt_in_valid``
     - in
     - 32, 1
     - tx_clk
     - north
     - management requests; 470 ps input
   * - ``mgmt_in_ready``
     - out
     - 1
     - tx_clk
     - north
     - 470 ps output
   * - ``mgmt_out_data``, ``mgmt_out_valid``
     - out
     - 32, 1
     - tx_clk
     - north
     - management responses; 470 ps output
   * - ``mgmt_out_ready``
     - in
     - 1
     - tx_clk
     - north
     - 470 ps input
   * - ``afe0_data`` .. ``afe3_data``, ``afeN_valid``
     - in
     - 30, 1
     - rx_clkN
     - south
     - three AFE samples of pair N; 375 ps input
   * - ``cancel0_data`` .. ``cancel3_data``, ``cancelN_valid``
     - out
     - 36, 1
     - rx_clkN
     - north
     - three cancelled samples of pair N; 420 ps output
   * - ``scan_mode``, ``scan_en``
     - in
     - 1, 1
     - static, scan_clk
     - north
     - test mode select and shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 20, 20
     - scan_clk
     - north
     - scan chains; lane N owns chains ``4N`` to ``4N+3``, the top 16 to 19

``tx_ref_data`` has no valid: the top takes a word in every cycle that the
tx domain is out of reset. ``afeN_valid`` qualifies its word, and a cycle
with ``afeN_valid`` low gives a cancelled word with ``cancelN_valid`` low
and no adaptation. In functional mode ``scan_mode`` and ``scan_en`` are 0.

``mgmt_out_data`` is 0 whenever ``mgmt_out_valid`` is 0. ``cancelN_data``
is 0 whenever ``cancelN_valid`` is 0, except after the rx edge at which
lane N enters reset and the edge after it. The top's output register clears
only its valid there, so its data can still hold the lane's last two words,
and a receiver must qualify the data with ``cancelN_valid``.

Lane pins
---------

Every lane pin is driven by a register on one side and captured by a
register on the other, on one clock. The top reorders ``tx_sym`` for each
lane, so the four copies are identical. At the lane's own pins
``cancel_data`` is 0 whenever ``cancel_valid`` is 0.

.. list-table::
   :header-rows: 1

   * - Pin
     - Dir
     - Width
     - Clock
     - Edge
     - Description
   * - ``tx_clk``
     - in
     - 1
     -
     - inner
     - tx clock (scan_clk in shift mode)
   * - ``tx_rst_n``, ``tx_por_n``
     - in
     - 1, 1
     - tx_clk
     - inner
     - synchronized tx reset and power-on reset, active low. The lane acts
       on each from the edge after the one that samples it, and writes the
       word on ``tx_sym`` valid only when ``tx_rst_n`` was sampled high at
       both edges before the write.
   * - ``tx_sym``
     - in
     - 48
     - tx_clk
     - inner
     - own pair in ``[11:0]``, the other three in rising pair order
   * - ``tx_side``
     - in
     - 28
     - tx_clk
     - inner
     - sideband word, below
   * - ``rtn_data``, ``rtn_valid``
     - out
     - 31, 1
     - tx_clk
     - inner
     - return word, below
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - tx_clk
     - inner
     - scan; outputs are tied low until the chains are stitched
   * - ``rx_clk``
     - in
     - 1
     -
     - channel
     - receive clock (scan_clk in shift mode)
   * - ``rx_rst_n``, ``rx_por_n``
     - in
     - 1, 1
     - rx_clk
     - channel
     - synchronized rx reset and power-on reset, active low. The lane acts
       on each from the edge after the one that samples it.
   * - ``afe_data``, ``afe_valid``
     - in
     - 30, 1
     - rx_clk
     - channel
     - AFE samples from the top's rx port register
   * - ``cancel_data``, ``cancel_valid``
     - out
     - 36, 1
     - rx_clk
     - channel
     - cancelled samples to the top's rx port register

Sideband word (``tx_side``)
^^^^^^^^^^^^^^^^^^^^^^^^^^^

The sideband travels through the TX FIFO in the same word as the symbols of
its cycle, so everything in it reaches the lane in step with those symbols.

.. list-table::
   :header-rows: 1

   * - ``kind`` ``[27:26]``
     - Name
     - ``payload`` ``[25:0]``
     - Sent
   * - 0
     - idle
     - 0
     - any other cycle
   * - 1
     - block start
     - ``[2:0]`` block tag (block index mod 8)
     - slot 0 of every block
   * - 2
     - tail replica
     - ``[19:0]`` replica R(m+1), two's complement
     - slot 8 of block m
   * - 3
     - request
     - ``[25]`` sequence bit, ``[24]`` write, ``[23:16]`` address, ``[15:0]`` data
     - any slot but 0 and 8

Return word (``rtn_data``)
^^^^^^^^^^^^^^^^^^^^^^^^^^

The lane writes one return word in every rx cycle and the top reads one in
every tx cycle. ``rtn_valid`` is 1 for a word that was written after the
lane's rx side left its power-on reset and is read while the tx domain is
out of reset and the FIFO is aligned. Bit 30 (``rx_up``) of such a word is 1
when the lane's rx domain was out of reset when it wrote the word, so a lane
in an rx reset keeps sending valid words with ``rx_up`` 0.

.. list-table::
   :header-rows: 1

   * - ``kind`` ``[29:28]``
     - Name
     - ``payload`` ``[27:0]``
   * - 0
     - idle
     - 0
   * - 1
     - block residual
     - ``[27:25]`` block tag, ``[24:0]`` E(k), two's complement
   * - 2
     - response
     - ``[27]`` sequence bit, ``[26]`` error (bad address), ``[15:0]`` read data
   * - 3
     - reserved
     - never sent

A block residual and a response that are ready in the same cycle are sent
in the order residual first, and the response follows in the next cycle.
The lane holds one response at a time. A request that arrived while the
previous response was still waiting would replace it, so the top sends a
lane its next request only after the answer to the previous one or after
answering that request with status 2.

Resets and start-up
-------------------

Every reset input is asynchronous, active low, and synchronized in the top
by two flip-flops and a third register that drives the domain; the domain is
reset synchronously. A domain is "in reset" from the third rising edge after
its input is sampled low until the third rising edge after it is sampled
high. The lane's own rx registers enter and leave reset one rx edge after
the top's rx port registers.

``por_n`` must be low for at least 16 cycles of every clock, with every
clock running. ``tx_rst_n`` and each ``rx_rst_nN`` must be low for at least
two cycles of their clock, or the pulse may be missed. A pulse that only one
edge samples low still resets the domain as a longer one does. ``por_n``
holds the tx domain and every rx domain in reset whatever ``tx_rst_n`` and
the rx resets do, because each domain's synchronizer takes the AND of its
own reset and ``por_n``. A domain therefore leaves reset when the later of
the two is sampled high, and the other resets may be released before, with
or after ``por_n``. A ``por_n`` pulse alone in mid-traffic resets
everything, as at power-on.

.. list-table::
   :header-rows: 1

   * - Reset
     - What it clears
     - What keeps running
   * - ``por_n``
     - everything below, and the pointers of both FIFOs in every lane; the
       read sides then align once
     -
   * - ``tx_rst_n``
     - the top's tx registers (port registers, distribution, decimated TX
       history, tail engine state, management unit and its queue), and the
       tx side of each lane's FIFOs; the tail coefficients are rewritten
       with zeros in the first block
     - every rx domain; FIFO pointers keep counting and tx words are written
       marked invalid
   * - ``rx_rst_nN``
     - lane N's rx registers (coefficients, registers, residual and
       decimation state) and the top's rx port registers of lane N
     - the tx domain and the other lanes; the lane's FIFO pointers keep
       counting; words read while in reset are discarded and return words
       are written with ``rx_up`` 0

No port accepts a transfer while the logic behind it is in reset:
``mgmt_in_ready`` and ``mgmt_out_valid`` are 0 while the tx domain is in
reset, and ``cancelN_valid`` is 0 while lane N's rx domain is in reset or its
TX FIFO is not yet aligned after ``por_n``. ``tx_ref_data`` and
``afeN_data`` are ignored while their domain is in reset. A TX word
captured in the last three cycles before a tx reset takes effect may reach
the lane marked valid or invalid; if valid, it is cancelled correctly.
During a tx reset alone the lane's symbol registers fill with code 0 and
its replica falls to 0 from the first block without a tail word.

The tx domain's block count restarts with its reset: the word captured at
the first edge after the tx domain leaves reset holds symbols 0 to 2 of
block 0. With ``tx_rst_n`` sampled high at edge e and ``por_n`` high, that is
edge e + 3, which becomes tx edge 0.

``mgmt_in_ready`` is 0 in the cycles after tx edges 0 to 63 and rises after
tx edge 64 (slot 0 of block 4), so the first word of a request moves at tx
edge 65 at the earliest. A request that waits at the port through the reset
moves at exactly that edge. Every answer that a lane returns before then is
dropped, so a lane's answer to a request made before the reset never meets
a new request. Because the quiet time covers block 0, no management access
meets the clear of the tail coefficients.

The top learns whether lane N is in reset from ``rx_up`` in its return
words. With ``rx_rst_nN`` first sampled low at rx edge s, a lane request
whose last word moves at tx edge s + 8 or earlier is forwarded, and one from
s + 9 on gets status 2 at once. If ``rx_rst_nN`` (or ``por_n``, whichever is
later) is first sampled high at rx edge s, a lane request whose last word
moves at tx edge s + 8 or earlier gets status 2, and one whose last word
moves at tx edge s + 9 or later is carried out. Near a phase of 0 (closer
than 0.1 of a period to a tx edge) either outcome is allowed at s + 8 and
s + 9 in both cases. A lane request in the first cycle after an rx reset
ends therefore always gets status 2. Such a request is not forwarded, so a
write answered in this way is not made. The status register shows
``rx_up`` with the same timing.

Each domain starts as if it alone had been reset, whatever the order in
which ``por_n``, ``tx_rst_n`` and the rx resets are released. The block
count, the quiet time and the first request follow the later of ``por_n``
and ``tx_rst_n``, and lane N's ``rx_up`` follows the later of ``por_n`` and
``rx_rst_nN``. For example, with ``por_n`` released first, ``tx_rst_n`` 90
cycles later and the rx resets another 90 cycles later, a lane request that
waits at the port moves at tx edge 65 and gets status 2, because the lanes
are still in reset. A lane request in the first cycle after the rx resets
end gets status 2 as well, and one from s + 9 on is carried out. With the rx
resets released before or with ``tx_rst_n``, the request at tx edge 65 is
carried out.

The TX FIFO pointers are cleared and aligned only by ``por_n``. A reset of
one domain, or of both together, leaves them counting, so the TX latency
after any later reset equals the latency set at power-on, at any rx phase.
After each ``por_n`` the latency is chosen anew, as the next section says.

TX latency and sample alignment
-------------------------------

With the rx edge following the tx edge by between 0.1 and 0.9 of a period at
the lane's pins, the TX word captured at tx edge t is loaded into the short
FIR's symbol register at rx edge t + 6. That is the TX latency, six cycles
and the phase, within the limit of eight. The AFE word captured at rx edge
t + 4 is cancelled against it: its samples 0 to 2 are aligned with symbols
0 to 2 of that TX word (lag 0), and the cancelled word for it is captured by
the top's output register at rx edge t + 10, so it appears at
``cancelN_data`` after that edge.

Near a phase of 0 the power-on alignment may choose one cycle more (TX
latency seven cycles and the phase, AFE word at t + 5, output at t + 11).
The choice is made once and kept until the next ``por_n``.

Management protocol
-------------------

Both streams are 32-bit valid/ready streams on ``tx_clk``. A word moves when
valid and ready are both high at an edge. A source holds its word and valid
until it moves. ``mgmt_in_ready`` comes from a register and is 0 after the
edge at which a word moves and after the next edge, so request words move
at most at every third edge.

Request words:

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
   * - header
     - ``[31]`` 1, ``[30]`` op (0 read, 1 write), ``[29]`` 0,
       ``[28:26]`` target (0 to 3 lane N, 4 top), ``[25:16]`` address,
       ``[15:8]`` tag, ``[7:0]`` 0
   * - data
     - ``[31]`` 0, ``[30:16]`` 0, ``[15:0]`` write data

A read is one header. A write is a header followed by one data word. Only
headers have bit 31 set, so the decoder finds the next packet after any
fault. Bits ``[7:0]`` of a header and ``[30:16]`` of a data word are
ignored.

Every request gets exactly one response of two words, in request order:

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
   * - status
     - ``[31]`` 1, ``[30:29]`` status, ``[28:26]`` target, ``[25:16]``
       address, ``[15:8]`` tag, ``[7]`` op, ``[6:0]`` 0
   * - data
     - ``[31]`` 0, ``[30:16]`` 0, ``[15:0]`` read data (0 for a write or
       an error)

.. list-table::
   :header-rows: 1

   * - Status
     - Meaning
   * - 0
     - done
   * - 1
     - refused: a read or a complete write with target 5 to 7, bit 29 set,
       or an address that the target does not have. Nothing was changed.
   * - 2
     - lane down: the lane's return words showed ``rx_up`` 0 when the
       request was made or before the lane answered, or no answer came
       within 256 cycles
   * - 3
     - aborted: a write header, refused or not, was followed by another
       header. The write was not made.

Requests are carried out one at a time in arrival order, whatever their
targets. A request is complete when its response is queued, and the first
word of the next request moves only after that. A request that is answered
without waiting (a top register other than ``tail_coef``, a request that
the top refuses, status 2 at once) is queued at tx edge d + 2. The status 3
of an aborted write is queued at the edge after the header that ends it
moves. With nothing else queued and ``mgmt_out_ready`` high, the
response's status word appears at ``mgmt_out_data`` after the edge that
follows its queuing, and the next request's first word can move one edge
later. The response queue holds four responses. The four places include
the response at ``mgmt_out_data``, which keeps its place until its data
word moves. ``mgmt_in_ready`` is 1 only when the tx domain is out of reset
and past its 64-cycle quiet time, no request is being carried out, and the
queue has room for two responses. While ``mgmt_out_ready`` is held low the
queue fills and ``mgmt_in_ready`` falls. Lane residuals are never held up by
this, because the top reads every return word in its cycle.

Malformed input is handled as follows. A data word that does not follow a
write header is accepted and dropped, with no response. A header that
arrives while a write waits for its data word ends that write with status
3 and starts a new packet. A refused write is answered after its data word,
and one that another header ends gets status 3. A packet cut by a tx reset
is dropped with no response.

A tx reset also drops every response in the queue, the one at
``mgmt_out_data`` included, even when its status word has already moved.
The first word after the reset is therefore always a status word. A
request that is not yet answered when the reset takes effect is dropped
with no response, even one whose last word moved at the last edge before
that, so every response after a tx reset answers a request whose words
moved after it.

Lane requests
^^^^^^^^^^^^^

A request to lane N is forwarded in the sideband with the lane's sequence
bit, which toggles on each request to that lane. The top then waits for a
response word from lane N with the same sequence bit, and a response with
the other bit is dropped. If lane N's return words show ``rx_up`` 0 when the
request is made, the request is answered at once with status 2 and not
forwarded. If ``rx_up`` falls before the answer, the request is answered
with status 2. The lane answers a request that has an address it does not
have with its error bit, which gives status 1.

The request rides in the sideband of the TX word captured at tx edge d + 3,
or of the next word when that one is in slot 0 or 8. A write takes effect
from the TX word after the one it rides with, so the cancelled samples of
that word and of every later word use the new value, and a read returns the
value that the word it rides with used. For example, a write whose data word
moves at tx edge 16k + 13 rides with word 16k + 17, because word 16k + 16
carries a block start, and word 16k + 18 is the first that uses it.

A running lane answers within a few cycles. If ``rx_clkN`` stops, the top
keeps reading the lane's last eight return words, so ``rx_up`` stays 1 and
requests are still forwarded. Such a request gets status 2 once 256 cycles
have passed, and with nothing else queued its status word appears at
``mgmt_out_data`` after tx edge d + 259. If one of those eight words is an
answer with the request's sequence bit, the request gets that answer's
status and data instead. Either way a write is not made. The stopped clock
breaks the FIFO distance, so lane N needs a ``por_n``, with every clock
running, before it is used again.

Register maps
-------------

All registers are 16 bits wide. Unused bits read 0 and are ignored on write.

Top registers (target 4):

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x000 + 24p + t
     - ``tail_coef``
     - RW
     - 0
     - tail coefficient ``w`` of pair p (0 to 3), tap t (0 to 23): bits
       ``[45:30]`` of its accumulator
   * - 0x100
     - ``tail_ctrl``
     - RW
     - 0x0075
     - ``[0]`` adapt enable, ``[5:1]`` step exponent ``tail_mu``,
       ``[6]`` apply (send the replica)
   * - 0x101
     - ``status``
     - RO
     -
     - ``[3:0]`` ``rx_up`` of lanes 0 to 3, from their latest return words
   * - 0x102
     - ``ident``
     - RO
     - 0xEC01
     - design identifier

The tail engine serves tail word (p, t) in slot 4p + t mod 4 of every
block, and a management access to it is made in that slot of the first TX
word captured at tx edge d + 4 or later. If that word is in block m, a
write replaces the engine's update of block m with ``{data, 30'b0}``, so
block m + 1 reads the written word and R(m + 3) is the first replica that
uses it. A read returns bits ``[45:30]`` of the word read in block m, which
holds the updates of blocks up to m - 1. For example, a write of tap 5 of
pair 1 (slot 5) whose data word moves at tx edge 16k + 1 is made in block k
and first used by R(k + 3). Had the data word moved at 16k + 2, the write
would have waited for block k + 1.

A write of ``tail_ctrl`` holds from tx edge d + 2, the edge that queues its
response. ``apply`` is taken with each slot-8 word, so the replica R(k + 1),
sent with word 16k + 8, follows the new ``apply`` if d + 2 is at most
16k + 8. ``adapt enable`` is taken for each slot and ``tail_mu`` when the
update is formed, so a change in mid-block can split that block's taps
between the old and the new value.

Lane registers (target 0 to 3, address ``[7:0]``; bits ``[9:8]`` of the
header's address must be 0):

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x00 + t
     - ``echo_coef``
     - RW
     - 0
     - echo coefficient t (t below ``ECHO_TAPS``): bits ``[23:8]`` of its
       accumulator
   * - 0x10 + 4q + t
     - ``next_coef``
     - RW
     - 0
     - NEXT coefficient of aggressor q (0 to 2, in ``tx_sym`` order), tap t
       (0 to 3)
   * - 0x20
     - ``lane_ctrl``
     - RW
     - 0x0005
     - ``[0]`` adapt enable, ``[3:1]`` step exponent ``mu``,
       ``[5:4]`` NEXT offset ``next_offset``
   * - 0x21
     - ``lane_status``
     - RO
     -
     - ``[0]`` TX FIFO aligned, ``[1]`` return FIFO aligned, ``[7:4]``
       ECHO_TAPS - 8 (reads 0 at the chosen 8)

Bits ``[1:0]`` of ``lane_status`` read 1 in every answer, because a request
reaches the lane and its answer reaches the top only through aligned FIFOs.

Collisions and order
--------------------

Requests never overlap, because the management unit carries out one at a
time. A request can therefore meet only the request before it, the design's
own updates or a reset, and the table gives the outcome of each such case.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two or more requests to one register, sent back to back
     - Carried out in arrival order, each after the one before is complete,
       so a read returns the value of the last write before it (for an
       adapting coefficient, that value moved on by the updates since).
   * - Write sent right behind a read of the same register
     - The write's header does not move until the read's response is
       queued, so the read returns the old value and a read after the
       write returns the new one.
   * - Write to a short-FIR coefficient in the cycle of its LMS update
     - The write wins: the accumulator is loaded with ``{data, 8'b0}`` and
       that cycle's update of that coefficient is dropped. Updates go on from
       the written value in the next cycle.
   * - Write to a lane register near a block boundary
     - A request never rides with a slot-0 or slot-8 word, so a write whose
       word would be one of them takes effect one word later (Lane requests).
   * - Write to a tail coefficient in the block of its update
     - The engine writes ``{data, 30'b0}`` in place of its own update of that
       block (Register maps). The response is queued after the write slot.
   * - Read of a tail coefficient
     - Returns the word as read in its slot (Register maps), with the
       updates up to the block before.
   * - Read right after a write of the same tail word
     - Returns the written value. The write completes before the read
       starts, so the read's slot falls in a later block, which reads the
       bank that the write went to.
   * - Read of a short-FIR coefficient while it adapts
     - Returns the accumulator's bits ``[23:8]`` as used by the TX word that
       the request rides with (Lane requests).
   * - Change of ``mu``, ``next_offset`` or ``tail_ctrl`` during adaptation
     - A lane write takes effect from the TX word after the one it rides
       with (Lane requests), and a ``tail_ctrl`` write from tx edge d + 2
       (Register maps). A change of
       ``next_offset`` leaves the NEXT coefficients as they are, and the
       update of each residual uses the offset that formed that residual.
   * - Write to a read-only register
     - Changes nothing and is answered with status 0.
   * - Request to a lane in reset
     - Status 2 at once, not forwarded, nothing changed. A lane address
       with bits ``[9:8]`` set is refused with status 1 first, whether the
       lane is up or down.
   * - Lane request around the end of an rx reset
     - Status 2 up to tx edge s + 8, carried out from s + 9 (Resets and
       start-up). A write answered with status 2 here was not forwarded and
       not made.
   * - Lane reset while a request is outstanding
     - Status 2 when ``rx_up`` 0 is seen, or the lane's answer if it came
       first. A later answer is dropped. A forwarded write that reaches the
       lane after a short reset has ended is still made, so after status 2
       for a forwarded write the register holds either value and must be
       read back.
   * - First request after a tx reset or ``por_n``
     - Moves at tx edge 65 if it waited at the port. A tail write made then
       falls in block 4 or later and is kept, because the clear of the tail
       coefficients ends with block 0.
   * - ``mgmt_out_ready`` held low
     - Responses wait in the queue, and ``mgmt_in_ready`` falls when fewer
       than two places are free. Adaptation, residual returns and cancelled
       samples are not affected.
   * - Tx reset with a lane request outstanding
     - The response is dropped, and the quiet time after the reset discards
       the lane's late answer. A write whose request word had entered the
       lane's TX FIFO before the reset took effect is still made, so the
       register holds either value and must be read back.
   * - Tx reset between the two words of a response
     - The data word is dropped with the rest of the queue, and the first
       word after the reset is a status word.
   * - Lane request while ``rx_clkN`` is stopped
     - Status 2 after 256 cycles, or an old answer of the lane (Lane
       requests). Then ``por_n`` is needed.

Release 1.2
-----------

Release 1.2 adds ``window_shift`` to ``lane_ctrl`` (doc/plan.rst, Release
1.2: window shift). Everything above holds for it except what this section
changes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x20
     - ``lane_ctrl``
     - RW
     - 0x0005
     - ``[0]`` adapt enable, ``[3:1]`` ``mu``, ``[5:4]`` ``next_offset``,
       ``[8:6]`` ``window_shift``, two's complement, -3 to 3 symbols;
       the code -4 acts as -3 and reads back as written

A shift ``s`` moves the echo window to lags ``s`` to ``s + 7`` and the NEXT
window to lags ``s + o`` to ``s + o + 3``. The TX word captured at tx edge
t enters the FIR's symbol lines, whose first stage is now the window's
history, at rx edge t + 6 at every shift, so the TX latency stays six
cycles and the phase. The AFE word captured at rx edge t + 4 is cancelled
against it as before, and its cancelled word is captured by the top's
output register at rx edge t + 11, one edge later than in release 1.1.
Block residuals reach the top one rx cycle later as well. Near a phase of 0
the power-on alignment may still choose one cycle more, which adds one to
each of these edges. Rx edges keep the numbering that the power-on
alignment gave them while the phase drifts, even where the drift takes an
rx edge past a tx edge.

Lane requests keep their timing at the ports, but the samples that a write
reaches move. A write of a coefficient or of ``next_offset`` takes effect
from the TX word that it rides with (release 1.1: the word after), and a
read returns the value that the word before it used. The ``mu`` and
``adapt enable`` of a ``lane_ctrl`` write act first on the update that forms
the coefficients of the word after the one it rides with. A write of
``window_shift`` takes effect from the word after the one it rides with:
the three newest symbols of each line for the samples of that word, and of
every later word, are taken with the new shift. For example, a write whose
data word moves at tx edge 16k + 13 rides with word 16k + 17, the first
word that uses its ``next_offset``, and word 16k + 18 is the first whose
coefficients follow its ``mu`` and whose newest symbols follow its
``window_shift``. A write that changes ``next_offset`` and ``window_shift``
together therefore gives word 16k + 17 the new offset with the old shift.

Symbols that the lines already hold keep their places when the shift
changes, so a change by ``D`` symbols repeats (``D`` above 0) or skips
(``D`` below 0) ``|D|`` symbols once in each line. No coefficient changes,
and the update of each coefficient uses the symbol that multiplied it.
Timing recovery moves the coefficients itself with each one-symbol step,
as the plan describes.

At a shift below 0 the samples of a TX word also use up to three symbols
of the next word. A word marked invalid carries code 0 in every symbol, so
the samples of the last valid word before a tx reset use code 0 there, and
their cycle stays valid.

An rx reset returns ``lane_ctrl``, ``window_shift`` included, to 0x0005 and
clears the window's history, so after it the lines fill with code 0 first,
as in release 1.1. Timing recovery writes ``next_offset`` and
``window_shift`` again after every rx reset.
