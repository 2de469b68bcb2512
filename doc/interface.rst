Conilurus-ENC interface
=======================

This document gives everything that can be seen at the ports of ``enc_top``
and at the pins of the lane partition ``enc_lane``: signals, word formats,
the management protocol, the register maps, and what happens when two
requests meet on one resource or when one clock domain is reset. The
arithmetic behind the cancelled samples is in the plan (doc/plan.rst).

Conventions
-----------

A cycle is one period of the clock named with the signal (0.9375 ns). Every
clock carries three symbols or three samples per cycle. Within a cycle,
symbol or sample 0 is the earliest and sits in the lowest bits of its bus.
A symbol is a 4-bit code ``a`` whose level is ``2a - 15`` (-15 to 15, odd).
AFE samples are 10-bit two's complement. Cancelled samples are 12-bit two's
complement. Bit fields are written ``[msb:lsb]``. "Sampled high at edge e"
means the value before edge e met setup.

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
tx domain is out of reset. ``afeN_valid`` qualifies its word; a cycle with
``afeN_valid`` low gives a cancelled word with ``cancelN_valid`` low and no
adaptation. ``cancelN_data`` is 0 whenever ``cancelN_valid`` is 0. In
functional mode ``scan_mode`` and ``scan_en`` are 0.

Lane pins
---------

Every lane pin is driven by a register on one side and captured by a
register on the other, on one clock. The top reorders ``tx_sym`` for each
lane, so the four copies are identical.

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
     - synchronized tx reset and power-on reset, active low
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
     - synchronized rx reset and power-on reset, active low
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
every tx cycle; ``rtn_valid`` is high when the word read was written while
both sides were running. Bit 30 (``rx_up``) is 1 when the lane's rx domain
was out of reset when it wrote the word.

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
in the order residual first; the response follows in the next cycle.

Resets and start-up
-------------------

Every reset input is asynchronous, active low, and synchronized in the top
by two flip-flops and a third register that drives the domain; the domain is
reset synchronously. A domain is "in reset" from the third rising edge after
its input is sampled low until the third rising edge after it is sampled
high. ``por_n`` must be low for at least 16 cycles of every clock, with every
clock running, and every other reset must be low while ``por_n`` is low.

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
edge e + 3.

After the tx domain leaves reset, ``mgmt_in_ready`` stays 0 for 64 cycles
(cycles 0 to 63 of block counting) and
every response word returned by a lane in that time is dropped, so a lane's
answer to a request made before the reset never meets a new request.

The TX FIFO pointers are cleared and aligned only by ``por_n``. A reset of
one domain, or of both together, leaves them counting, so the TX latency
after any later reset equals the latency set at power-on, at any rx phase.

TX latency and sample alignment
-------------------------------

With the rx edge following the tx edge by between 0.1 and 0.9 of a period at
the lane's pins, the TX word captured at tx edge t is loaded into the short
FIR's symbol register at rx edge t + 6. That is the TX latency, six cycles
and the phase, within the limit of eight. The AFE word captured at rx edge
t + 4 is cancelled against it: its samples 0 to 2 are aligned with symbols
0 to 2 of that TX word (lag 0), and the cancelled word for it is captured by
the top's output register at rx edge t + 10, so it appears at
``cancelN_data`` after that edge. Here rx edge t + k means the rx edge that
follows tx edge t + k by the phase.

Near a phase of 0 the power-on alignment may choose one cycle more (TX
latency seven cycles and the phase, AFE word at t + 5, output at t + 11).
The choice is made once and kept until the next ``por_n``.

Management protocol
-------------------

Both streams are 32-bit valid/ready streams on ``tx_clk``. A word moves when
valid and ready are both high at an edge. A source holds its word and valid
until it moves.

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
fault.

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
     - refused: target 5 to 7, bit 29 set, or an address that the target does
       not have; nothing was changed
   * - 2
     - lane down: the lane's rx domain was in reset when the request was made
       or before it answered, or no answer came within 256 cycles
   * - 3
     - aborted: a write header was followed by another header; the write was
       not made

Requests are carried out one at a time in arrival order. A request is
complete when its response is queued; the next request starts after that.
The response queue holds four responses. ``mgmt_in_ready`` is 1 only when
the tx domain is out of reset and past its 64-cycle quiet time, no request
is being carried out, and the queue has room for two responses. While
``mgmt_out_ready`` is held low the queue fills and ``mgmt_in_ready`` falls;
lane residuals are never held up by this, because the top reads every
return word in its cycle.

Malformed input is handled as follows. A data word that does not follow a
write header is accepted and dropped, with no response. A header that
arrives while a write waits for its data word ends that write with status
3 and starts a new packet. A packet cut by a tx reset is dropped with no
response.

Lane requests
^^^^^^^^^^^^^

A request to lane N is forwarded in the sideband with the lane's sequence
bit, which toggles on each request to that lane. The top then waits for a
response word from lane N with the same sequence bit; a response with the
other bit is dropped. If lane N's return words show ``rx_up`` 0 when the
request is made, the request is answered at once with status 2 and not
forwarded. If ``rx_up`` falls, or 256 cycles pass, before the answer, the
request is answered with status 2. The lane answers a request that has an
address it does not have with its error bit, which gives status 1.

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

Collisions and order
--------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Write to a short-FIR coefficient in the cycle of its LMS update
     - The write wins: the accumulator is loaded with ``{data, 8'b0}`` and
       that cycle's update of that coefficient is dropped. Updates go on from
       the written value in the next cycle.
   * - Write to a tail coefficient
     - The engine writes ``{data, 30'b0}`` in place of its own update at the
       first slot of that word that starts after the request is accepted;
       the response is queued after that slot.
   * - Read of a tail coefficient
     - Returns bits ``[45:30]`` of the word as read in the first slot of that
       word that starts after the request is accepted.
   * - Read right after a write of the same tail word
     - Returns the written value. The write completes before the read
       starts, so the read's slot falls in a later block, which reads the
       bank that the write went to.
   * - Read of a short-FIR coefficient
     - Returns the accumulator's bits ``[23:8]`` in the cycle that the lane
       takes the request.
   * - Change of ``mu``, ``next_offset`` or ``tail_ctrl`` during adaptation
     - Takes effect from the lane's or engine's next cycle. A change of
       ``next_offset`` leaves the NEXT coefficients as they are; the update of
       each residual uses the offset that formed that residual. In the
       engine, ``adapt enable`` is sampled for each slot, ``tail_mu`` when
       the update is formed, and ``apply`` when the slot-8 word is loaded,
       so a change in mid-block can split that block's taps.
   * - Write to a read-only register
     - Changes nothing and is answered with status 0.
   * - Request to a lane in reset
     - Status 2 at once, not forwarded, nothing changed. A lane address
       with bits ``[9:8]`` set is refused with status 1 first, whether the
       lane is up or down.
   * - Lane reset while a request is outstanding
     - Status 2 when ``rx_up`` 0 is seen; a later answer is dropped.
   * - ``mgmt_out_ready`` held low
     - Responses wait in the queue; ``mgmt_in_ready`` falls when fewer than
       two places are free. Adaptation, residual returns and cancelled
       samples are not affected.
   * - Tx reset with a lane request outstanding
     - The request and its response are dropped; the quiet time after the
       reset discards the lane's late answer.
