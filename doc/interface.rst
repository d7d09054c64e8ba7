.. ===========================================================================
.. interface.rst : ports, registers, packets and cycle behaviour
.. ===========================================================================

===================================
Listowel-BLW interface and function
===================================

1. Overview
===========

Listowel-BLW restores the four receive pairs of a 1000BASE-T PHY between the
equalizer sum and the trellis decoder. Every ``dsp_clk`` cycle each pair takes
one symbol, made of two T/2 samples of 12 bits, and returns two restored
samples of 12 bits. The block never stalls and no interface has
backpressure.

Each pair is served by one ``blw_pair`` partition. The partition subtracts a
correction from a table addressed by the last four transmitted symbols, then
subtracts a baseline that a decision-driven leaky integrator tracks. Both the
table and the integrator gain adapt by LMS on the error between the restored
sample and the level of the decoder's decision. The top, ``blw_top``, holds
the configuration packet decoder, the register bank, the clock-stop and
reset controller and the pipelines between the ports and the partitions.

All arithmetic below is two's complement. ``a >>> n`` is an arithmetic shift
right (rounding toward minus infinity), ``sat_w(x)`` clamps ``x`` to the range
of a signed ``w``-bit number, and "wraps" means the result keeps its low
bits. Every figure in this document is exact: the reference model and the
RTL must agree bit for bit at the ports.

2. Top ports
============

The top ports are listed below. Pair x (a = 0 to d = 3) uses bits
``[24x+23:24x]`` of the sample buses and ``[3x+2:3x]`` of the symbol buses.
Within a pair's 24 bits, sample phase 0 is in bits ``[11:0]`` and phase 1 in
bits ``[23:12]``.

=================  =====  =========  ========  =============================================
Port               Width  Direction  Clock     Function
=================  =====  =========  ========  =============================================
``dsp_clk``        1      in                   symbol clock, 125 MHz
``cfg_clk``        1      in                   configuration clock, 50 MHz, asynchronous
``ref_clk``        1      in                   reference clock, 25 MHz, asynchronous
``scan_clk``       1      in                   scan shift clock, 25 MHz
``rst_n``          1      in                   block reset, active low, asynchronous assert
``cfg_rst_n``      1      in                   configuration decoder reset, active low
``rx_sample``      96     in         dsp_clk   equalized samples, two per pair
``rx_valid``       1      in         dsp_clk   samples valid (all pairs)
``tx_symbol``      12     in         dsp_clk   transmitted PAM-5 symbol of each pair
``dec_symbol``     12     in         dsp_clk   decoder's PAM-5 decision of each pair
``dec_valid``      1      in         dsp_clk   decisions valid (all pairs)
``out_sample``     96     out        dsp_clk   restored samples
``out_valid``      4      out        dsp_clk   restored samples valid, one bit per pair
``cfg_in_data``    8      in         cfg_clk   configuration byte
``cfg_in_valid``   1      in         cfg_clk   byte valid
``cfg_in_start``   1      in         cfg_clk   first byte of a packet
``cfg_in_end``     1      in         cfg_clk   last byte of a packet
``cfg_out_data``   8      out        cfg_clk   response byte
``cfg_out_valid``  1      out        cfg_clk   response byte valid
``cfg_out_start``  1      out        cfg_clk   first byte of a response
``cfg_out_end``    1      out        cfg_clk   last byte of a response
``pwr_stop``       4      in         ref_clk   stop request of each pair
``pwr_lpi``        1      in         ref_clk   low-power idle, stops all pairs
``pwr_awake``      4      out        ref_clk   pair running and out of reset
``scan_en``        1      in         scan_clk  scan shift enable
``scan_mode``      1      in                   scan mode, static
``scan_in``        20     in         scan_clk  chain inputs
``scan_out``       20     out        scan_clk  chain outputs
=================  =====  =========  ========  =============================================

Symbols are 3-bit two's complement numbers. The valid codes are
``3'b110`` (-2), ``3'b111`` (-1), ``3'b000`` (0), ``3'b001`` (+1) and
``3'b010`` (+2). The codes ``3'b011``, ``3'b100`` and ``3'b101`` are invalid
and are taken as 0 wherever a symbol is used.

Scan chains 0 to 3 (``scan_in[3:0]``) belong to the top. Chains ``4x+4`` to
``4x+7`` belong to pair x. In the RTL every scan output is tied low, and the
chains are stitched after placement.

3. Partition ports
==================

Every data port of ``blw_pair`` is registered inside the partition: each
data input goes straight to a register, and each output is driven straight
by a register. The transmit symbol also feeds the table address logic ahead
of its register (section 4.2), and ``rst_n`` also opens the partition's
internal clock gates while it is low, so that every register behind a gate
takes its reset value at a clock edge as well. The partition's ports are listed below.

==========================  =====  =========  ==========================================
Port                        Width  Direction  Function
==========================  =====  =========  ==========================================
``pclk``                    1      in         gated ``dsp_clk`` (``scan_clk`` in shift)
``rst_n``                   1      in         pair reset, active low
``in_sample``               24     in         two samples
``in_valid``                1      in         samples valid
``in_tx``                   3      in         transmitted symbol
``in_dec``                  3      in         decision
``in_dec_valid``            1      in         decision valid
``out_sample``              24     out        two restored samples
``out_valid``               1      out        restored samples valid
``reg_tbl_adapt``           1      in         table adaptation enable
``reg_gain_adapt``          1      in         gain adaptation enable
``reg_leak``                4      in         integrator leak shift L
``reg_tbl_mu``              4      in         table step shift
``reg_gain_mu``             5      in         gain step shift
``reg_mon_window``          4      in         monitor window, 2^(N+4) symbols
``reg_level_p0``            60     in         five 12-bit levels of phase 0
``reg_level_p1``            60     in         five 12-bit levels of phase 1
``tbl_req``                 1      in         table request
``tbl_write``               1      in         request is a write
``tbl_addr``                8      in         table address
``tbl_wdata``               32     in         table write word
``tbl_ack``                 1      out        table response
``tbl_busy``                1      out        request refused
``tbl_rdata``               32     out        table read word
``sts_err_power``           26     out        last monitor result
``sts_gain``                16     out        integrator gain
``sts_baseline``            16     out        integer part of the baseline
``sts_clearing``            1      out        table clear in progress
``sts_idle``                1      out        update pipeline empty
``reg_mbist_start``         1      in         self-test start, one cycle (from release 1.8)
``sts_mbist_running``       1      out        self-test running
``sts_mbist_done``          1      out        self-test ended
``sts_mbist_fail``          2      out        mismatch in copy C (bit 0) or copy U (bit 1)
``sts_mbist_address``       8      out        address of the first mismatch
``sts_mbist_background``    1      out        background of the first mismatch
``sts_mbist_element``       3      out        element of the first mismatch
``scan_en``                 1      in         scan shift enable
``scan_mode``               1      in         scan mode
``scan_in``                 4      in         chain inputs
``scan_out``                4      out        chain outputs
==========================  =====  =========  ==========================================

Level k of a phase (k = 0 to 4, for symbols -2 to +2) is in bits
``[12k+11:12k]`` of ``reg_level_p0`` or ``reg_level_p1``.

4. Pair datapath
================

4.1 Timing reference
--------------------

Cycles are counted at the top's ports. A value at an input port in cycle c
is captured by the top's input register at edge c+1, and the partition's
input register captures the top's register at edge c+2. A register loaded
at edge k shows its new value in cycle k.

The sample path has seven register edges from the ``rx_sample`` port to the
``out_sample`` port, and the decision path has five from ``dec_symbol`` to
``out_sample``. The table below gives the partition's registers. Edge
numbers are counted from a sample at ``rx_sample`` in cycle 0.

====  ===================================================================
Edge  Register
====  ===================================================================
1     top west input register (samples, valid, transmit symbol)
2     partition input register, transmit history, table address A
3     copy C latches A (the macro's own address register)
4     table word registered at the macro, with no logic after the macro
5     corrected samples Y
6     restored samples R, partition output register
7     top east output register, ``out_sample`` port
====  ===================================================================

4.2 Table address
-----------------

Let t0 be the transmit symbol that arrives with the sample (``tx_symbol`` in
the same cycle as ``rx_sample``), and t1, t2 and t3 the symbols of the three
cycles before. The transmit history advances every cycle, valid or not.
With ``sgn`` giving -1, 0 or +1, the table address is

``A = 45*(t0+2) + 9*(t1+2) + 3*(sgn(t2)+1) + (sgn(t3)+1)``

so that A lies in 0 to 224. Words 225 to 255 are reachable only by table
load and readback.

4.3 Correction and restoration
------------------------------

A table word holds two signed 16-bit corrections in units of 1/16 LSB:
phase 0 in bits ``[15:0]`` and phase 1 in ``[31:16]``. For sample x_p of
phase p, with correction c_p read from copy C at address A, and baseline S
(section 4.4) as it is in the cycle before edge 6:

``Y_p = (x_p <<< 4) - c_p`` (17 bits)

``R_p = sat_12(((Y_p <<< 12) - S + 2^15) >>> 16)``

c_p is 0 whenever the read of A was made while the table was being cleared
(section 4.7). Every sample is restored, valid or not, and the output
register loads in every cycle. ``out_valid`` of the partition is
``in_valid`` delayed by the same five partition edges.

4.4 Integrators
---------------

The decision path enters the partition input register at edge 2 of its own
count. Call the cycle in which the partition input register holds decision
n the update cycle T. With ``d = in_dec_valid ? symbol : 0`` as registered,
the two integrators load at edge T+1:

``S <= S - (S >>> L) + ((G * d) <<< 4)`` (36 bits, wraps, units 2^-16 LSB)

``U <= U - (U >>> L) + (d <<< 16)`` (34 bits, wraps, units 2^-16 symbol)

L is ``reg_leak`` (0 to 15) and G is the gain (section 4.6). L and the
levels are taken as registered in the update cycle T. Both integrators
close in one cycle. The restored sample register loads at edge
T+2 with the new S, so a decision at ``dec_symbol`` in cycle 0 first shows
in ``out_sample`` in cycle 5.

``sts_baseline`` is ``S[31:16]``.

4.5 Alignment and error
-----------------------

The aligner is a shift register of ``ALIGN_DEPTH`` stages that delays, from
the restored sample register, the two restored samples, the table address
of the same symbol, the value of U in the cycle before that register
loaded, and the valid bit. In the update cycle T the aligner's last stage
holds the restored sample of the symbol whose decision is in the partition
input register, when the decoder's latency from ``out_sample`` to
``dec_symbol`` is ``ALIGN_DEPTH - 3`` cycles.

The error of phase p is formed from the programmable level of the decision:

``E_p = R_p - level_p[d + 2]`` (13 bits)

An update cycle is valid for the monitor when the aligned valid bit and
``in_dec_valid`` (registered) are both 1. It is valid for the table update
when in addition ``reg_tbl_adapt`` (registered) is 1 and the table is not
being cleared, and for the gain update when ``reg_gain_adapt`` is 1 and the
table is not being cleared.

4.6 Gain update
---------------

The gain G is a signed 16-bit number with 12 fraction bits, 0 after reset.
Its update is pipelined over three edges after the update cycle T:

- edge T+1 registers E_0, E_1, their sum E_s (14 bits) and the aligned U;
- edge T+2 registers the product P = E_s * U (48 bits);
- edge T+3 loads ``G <= sat_16(G + (P >>> (reg_gain_mu + 12)))``.

``sts_gain`` is G.

4.7 Table update and clear
--------------------------

Copies C and U always hold the same words, because port B of both is
written together. The table update of the symbol of update cycle T reads
copy U at its aligned address A, so that the read is latched at edge T+1,
and writes both copies at edge T+4 with

``c_p' = sat_16(c_p + ((E_p <<< 4) >>> reg_tbl_mu))``

where c_p is the word as left by every earlier update, table write and
clear, whether or not those writes have reached the macro yet. Updates take
effect in the order of their update cycles.

A cancellation read of copy C latched at edge k returns the word that the
table holds after every write latched at edges up to and including k. The
macros have no collision handling, so the partition never reads a port A
address in the cycle in which port B writes it: the read is dropped and the
written or forwarded word is used instead.

After every pair reset the partition writes zero to both copies at
addresses 0 to 255, one per edge, at the first 256 edges after the reset is
released. A self-test started during the clear takes port B from it, and
the clear writes no word while the test runs (section 4.10). Counting the
release as edge 0, ``sts_clearing`` is 1 in cycles 1 to 256 and 0 in
reset, with or without a self-test. In every cycle in which it is 1, a cancellation read
gives corrections of 0, the update cycle is not valid for the table or the
gain update, and a table request is refused.

The table step ``reg_tbl_mu`` and the gain step ``reg_gain_mu`` are taken
as registered in cycle T+2 of the update that uses them.

4.8 Error-power monitor
-----------------------

With N = ``reg_mon_window`` + 4, the monitor sums ``E_0^2 + E_1^2`` over
2^N monitor-valid update cycles and then loads ``sts_err_power`` with the sum
shifted right by N (the mean square error per symbol, both phases added).
The sum then restarts from zero. The square is registered at edge T+2 and
added at edge T+3, and N is taken as registered in cycle T+2.
``sts_err_power`` loads at edge T+3 of the window's last monitor-valid
update cycle. A window that
is shortened while it runs ends at the next monitor-valid cycle in which
the count has reached 2^N - 1 or more, and its result is clamped to 26 bits. The accumulator is 45 bits and the result 26 bits, so
neither can overflow. The window count, the accumulator and the result are
0 after reset.

4.9 Table access
----------------

``tbl_req`` is a one-cycle request, and one can be made in every cycle. The
partition answers every request with a one-cycle ``tbl_ack`` exactly four
cycles after ``tbl_req`` at its pins. The request is served only when the
registered ``reg_tbl_adapt`` is 0, the update pipeline is empty
(``sts_idle`` = 1) and the table is not being cleared, all as seen in the
cycle after the request is at the pins, and from release 1.8 only when no self-test is
running (section 4.10). Otherwise ``tbl_busy`` is 1 with the acknowledge
and nothing is accessed.

A served write stores ``tbl_wdata`` in both copies, which latch it at edge
r+5 for ``tbl_req`` at the pins in cycle r, timed like an update whose
update cycle is r+1. A served read returns in
``tbl_rdata`` the word of copy U at ``tbl_addr``, as left by every earlier
request. ``tbl_rdata`` is 0 in every cycle other than the acknowledge of
a served read.

``sts_idle`` is 1 in cycle k when none of the update cycles k-3 to k-1 was
valid for the table update. Table requests, gain updates and the clear do
not count, so requests made back to back are all served. Table requests
pass through the same three-edge read pipeline as updates, so requests and
updates are served in order.

4.10 Memory self-test
---------------------

From release 1.8 each partition holds a March C- test of both table copies
at the pair clock. The test drives the macros through their functional
ports only: its reads and writes travel the table request path, and copy
C's port A takes the test's address in place of the table address while
the test runs. The macros' BIST inputs stay inactive.

A one-cycle ``reg_mbist_start`` at the pins in cycle s starts a run unless
``sts_mbist_running`` is 1 in cycle s+1, and is ignored otherwise, so a
start in the last running cycle of a run starts the next one. ``sts_mbist_running`` is 1 in
cycles s+2 to s+5169, exactly 5,168 cycles of the pair's clock, and
``sts_mbist_done`` rises in cycle s+5170. The start also sets every other
result output to 0 in cycle s+2. A start is also taken during the clear
(section 4.7), and the run then gives the same results as after it.

Each run applies March C- under two data backgrounds, alternating columns
first and solid last. The words that stand for 0 and 1 are listed below.

==============  ==============  ==============  =========================
Background      Value           0 is written    1 is written
==============  ==============  ==============  =========================
alternating     0               0x5555_5555     0xAAAA_AAAA
solid           1               0x0000_0000     0xFFFF_FFFF
==============  ==============  ==============  =========================

The test makes one operation in each cycle. Under each background it runs
the six elements listed below in order, and each element is followed by
four cycles without an operation. In an element of two operations, the
read of an address is followed by the write of the same address in the
next cycle, and then comes the next address. Cycle offsets are counted
from the first cycle of the background, which is the first cycle of the
run for the alternating background and 2,584 cycles later for the solid
one.

=======  ================  ==========  ==========
Element  Operations        Order       Cycles
=======  ================  ==========  ==========
0        write 0           0 to 255    0-255
1        read 0, write 1   0 to 255    260-771
2        read 1, write 0   0 to 255    776-1287
3        read 0, write 1   255 to 0    1292-1803
4        read 1, write 0   255 to 0    1808-2319
5        read 0            0 to 255    2324-2579
=======  ================  ==========  ==========

A read of address a in cycle c reads both copies and compares each word
with the word expected there. The result is visible on the outputs from
cycle c+3. ``sts_mbist_fail`` bit 0 is 1 once any read of copy C has
differed, and bit 1 once any read of copy U has differed. The address,
background and element outputs hold those of the first read that differed
in either copy, and stay 0 while no read has differed. A run that finds no
fault leaves every word of both copies at 0, as after the clear.

A write of address a reaches the macro at the fourth edge after its
cycle, while a read is latched at the first, so the reads of the next two
addresses of an element are made before the write of a has landed. A
fault that makes two addresses one or two apart select one word is
therefore not found: each read of either address returns the word as it
was before the write of the other.

While ``sts_mbist_running`` is 1 the partition behaves as during the
clear, except that copy C is read by the test:

- A sample whose table address register holds its address in a cycle in
  which ``sts_mbist_running`` is 1 gets a correction of 0.
- An update cycle in which ``sts_mbist_running`` is 1 is not valid for
  the table or the gain update. ``sts_idle`` is not changed by the test.
- A table request is refused (section 4.9).
- Samples, decisions and the monitor keep running.

Every pair reset ends a run at once, sets every result output to 0 and
starts the clear. A pair whose clock is stopped holds the run, which goes
on from the same operation when the clock returns. In scan mode both ports
of every macro stay idle, so a run there compares the macros' last
outputs and its results mean nothing. The self-test's registers are scan
flops on the pair's chains.

5. Top
======

5.1 Distribution
----------------

The top registers ``rx_sample``, ``rx_valid`` and ``tx_symbol`` at the west
end of the spine, ``dec_symbol`` and ``dec_valid`` at the east end, and
every partition output into ``out_sample`` and ``out_valid`` at the east
end. There are no other registers between the ports and the partitions.

5.2 Configuration packets
-------------------------

A packet is a sequence of bytes with ``cfg_in_valid`` high. The first byte
has ``cfg_in_start`` and the last has ``cfg_in_end``. Bytes of one packet may
be separated by cycles with ``cfg_in_valid`` low. The first byte is the
command. The commands are listed below, with byte 0 first.

==========  ======  =============================================  =======
Command     Code    Bytes after the code                           Length
==========  ======  =============================================  =======
WRITE       0x01    register address, data bits 31:24 to 7:0       6
READ        0x02    register address                               2
TBL_LOAD    0x03    pair, start address, then 4 bytes per word,    3 + 4n
                    bits 31:24 first
TBL_READ    0x04    pair, table address                            3
==========  ======  =============================================  =======

A register address holds the pair in bits 7:6 and the register in bits 5:0.
A pair byte uses bits 1:0. TBL_LOAD writes n words (1 to 256) at
consecutive addresses, wrapping after 255, and can arrive at the full byte
rate, one word every four ``cfg_clk`` cycles.

Every accepted packet gets one response of seven bytes on ``cfg_out``, sent
in seven consecutive cycles with ``cfg_out_start`` on the first and
``cfg_out_end`` on the last. Outside a response, ``cfg_out_data`` and the
framing bits are 0. The response is listed below.

====  ==============================================================
Byte  Content
====  ==============================================================
0     command code with bit 7 set
1     status
2     byte 1 of the packet (register address or pair), 0 for a packet
      of one byte
3-6   data, bits 31:24 first
====  ==============================================================

The data is the register value for READ, the table word for TBL_READ, the
number of words written for TBL_LOAD and 0 for WRITE. The data of a BUSY
answer is free. The status codes are listed below.

======  =========  ===========================================================
Code    Name       Meaning
======  =========  ===========================================================
0x00    OK         done
0x01    BUSY       table access refused by the pair's state, nothing accessed
0x02    REFUSED    ``dsp_clk`` lost or command FIFO full, nothing done
0x03    MALFORMED  unknown command or wrong length, nothing done
0x04    TIMEOUT    no answer from the ``dsp_clk`` side within 256 cycles
======  =========  ===========================================================

Where several status codes apply, MALFORMED wins over REFUSED, REFUSED
over BUSY and BUSY over OK. For TBL_LOAD the status is OK if every word was
written, BUSY if any was refused by the pair, and REFUSED if a word could
not be queued. A TBL_LOAD that turns out MALFORMED (cut inside a word, or
too long) still writes the complete words before the fault, and its data
gives the number of them that were written. Words refused BUSY are not
counted. Words that were written stay written. When the last
command of a packet cannot be queued, the answer REFUSED is sent at once
with data 0, even if earlier words of the packet were queued and will
still be written.

The decoder handles one packet at a time. A packet whose start byte arrives
while an earlier packet is waiting for its answer or is having its response
sent, up to and including the cycle of ``cfg_out_end``, is ignored and gets
no response. A start byte in the next cycle is accepted. A byte with
``cfg_in_valid`` high outside a packet is ignored. A start byte inside a
packet begins a new packet, and the unfinished one gets no response.

5.3 Registers
-------------

Each pair has its own bank, addressed by bits 7:6 of the register address.
The bank runs on ``dsp_clk`` and is reset by ``rst_n`` only, so settings
survive a pair reset and a loss of ``dsp_clk``. The registers are listed
below. Unlisted addresses read 0, and writes to them are ignored with
status OK, as are writes to the RO registers ERR_POWER, GAIN and
BASELINE.

=======  ===========  =======  ================================================  ============
Address  Name         Type     Fields                                            Reset
=======  ===========  =======  ================================================  ============
0x00     CTRL         RW       0 TBL_ADAPT, 1 GAIN_ADAPT, 2 SOFT_RESET           0x00000003
0x01     PARAM        RW       3:0 LEAK, 11:8 TBL_MU, 20:16 GAIN_MU,              0x060A0408
                               27:24 MON_WINDOW
0x02     LEVEL0       RW       11:0 phase 0, 27:16 phase 1 (symbol -2)           0x0C000C00
0x03     LEVEL1       RW       as LEVEL0 (symbol -1)                             0x0E000E00
0x04     LEVEL2       RW       as LEVEL0 (symbol 0)                              0x00000000
0x05     LEVEL3       RW       as LEVEL0 (symbol +1)                             0x02000200
0x06     LEVEL4       RW       as LEVEL0 (symbol +2)                             0x04000400
0x10     STATUS       RO, W1C  0 clearing, 1 in reset, 2 gate open, 3 idle,
                               4 RESET_SEEN (from release 1.1)
0x11     ERR_POWER    RO       25:0 ``sts_err_power``                            
0x12     GAIN         RO       ``sts_gain``, sign-extended                       
0x13     BASELINE     RO       ``sts_baseline``, sign-extended                   
0x14     MBIST        W, RO    write: 0 START                                    0x00000000
                               read: 0 running, 1 done, 2 fail C, 3 fail U,
                               15:8 address, 16 background, 19:17 element
                               (from release 1.8)
=======  ===========  =======  ================================================  ============

Bits of a RW register that no field uses read 0. Every field of a register
changes at the same edge, and the bank drives the partition's ``reg_*``
pins straight from its registers, so the partition's input register takes
the new value at the first edge after the bank register loads. A
pair that is stopped sees it at its first edge after the gate opens.
SOFT_RESET holds the pair in reset while it is 1 (section 6.2).

STATUS bit 4, RESET_SEEN, exists from release 1.1. Every pair reset clears
the table and restarts the integrators, the gain and the monitor, and once
the pair runs again nothing else shows that it happened. RESET_SEEN is
loaded with 1 at edge k+1 whenever STATUS bit 1 (in reset) is 1 in cycle k.
This covers a clock loss with its relock, SOFT_RESET and the release after
``rst_n``, so the bit reads 1 after ``rst_n``. ``cfg_rst_n`` does not reset
the pair and does not set the bit.

A write to STATUS with bit 4 set clears RESET_SEEN at the edge after the
write. If bit 1 is 1 in the cycle in which that write is executed, the reset
wins and the bit stays 1. The other bits of STATUS are read-only, a write
with bit 4 at 0 changes nothing, and every write to STATUS is answered OK.

Bit 4 follows bit 1 by one edge. In the first cycle after a pair reset is
released (cycle 0 in section 4.7), STATUS reads 0x14 if the pair's gate is
open and 0x10 if it is closed. RESET_SEEN is 1 there, and clearing, in
reset and idle are 0, because the partition's registers still hold their
reset values. A clear executed in that cycle wins. A read executed in the
first cycle of a reset shows bit 1 at 1 and bit 4 still at its old value.

After a pair reset the host reloads the table in three steps:

1. Write STATUS with bit 4 set.
2. Read STATUS until bits 0, 1 and 4 all read 0. Bits 0 and 1 alone are
   not enough, because both read 0 in the first cycle after the release. A
   read with bit 4 at 1 shows that the pair was in reset at or after step 1,
   and the host starts again at step 1.
3. Load the table, then read STATUS. If bit 4 reads 1, a reset came during
   the load, and the host starts again at step 1.

A table load during the clear is answered BUSY and writes nothing (section
4.9).

MBIST starts the pair's memory self-test (section 4.10) and reads its
results straight from the partition's ``sts_mbist_*`` outputs. A write with
bit 0 set starts a run only if, in the cycle in which the write is
executed, the pair's gate is open, its stop request is not asserted and its
reset is released (as for a table command, section 5.4), and its bank holds
TBL_ADAPT and GAIN_ADAPT at 0, STATUS shows clearing at 0 and idle at 1,
and MBIST shows running at 0. Otherwise the write is answered BUSY and
nothing starts. An accepted write executed in cycle k puts the one-cycle
start on ``reg_mbist_start`` in cycle k+1, so MBIST reads running from
cycle k+3 to k+5170 and done from cycle k+5171 while the pair's clock
runs. A write with bit 0 at 0 changes nothing and is answered OK. Because
idle reads 0 in the first cycle after a pair reset and clearing reads 1
for the next 256, a start before the clear has ended is refused.

A host tests the tables in four steps:

1. Write CTRL with TBL_ADAPT and GAIN_ADAPT at 0.
2. Write MBIST with bit 0 set, and read the response status. BUSY means
   that the pair was not ready, and the host tries again later.
3. Read MBIST until bit 1 (done) reads 1, at least 42 us later at
   125 MHz.
4. The tables pass if bits 3:2 read 0. Otherwise the failing copy, address,
   background and element are in the register. Every word is 0 after a
   run that passed, so the host reloads the table or sets TBL_ADAPT.

5.4 Command bridge
------------------

Commands cross from ``cfg_clk`` to ``dsp_clk`` through an asynchronous FIFO
of eight entries with Gray-coded pointers, and both sides are reset by
``rst_n`` only. The decoder does not write the FIFO directly: each command
is captured into a staging register that only ``rst_n`` resets, and is
written into the FIFO three ``cfg_clk`` cycles later only if the decoder's
reset, synchronized into ``cfg_clk``, has stayed inactive since the capture.
A ``cfg_rst_n`` pulse therefore never stores a torn command. Whether a
command captured within three ``cfg_clk`` cycles before ``cfg_rst_n``
falls is queued or dropped is free: it is either executed whole or not at
all.

The ``dsp_clk`` side executes one command per cycle in order. A register
write or read takes one cycle. A read executed in cycle k returns the
register values of cycle k, and a write executed in cycle k loads at edge
k+1. A table command executed in cycle k puts its request on the pins in
cycle k+1. A table command for pair x is answered BUSY by
the top without a request on ``tbl_*`` while the pair's gate is closed, its
stop request (as synchronized into ``dsp_clk``) is asserted or its reset is
asserted. Otherwise it raises
``tbl_req``, and several requests may be in flight. If the pair's reset is
asserted while requests are in flight, they end as BUSY and the pair's later
acknowledges are ignored until its reset has ended. A table command
executed in cycle k is in flight in cycles k+1 to k+6, up to the cycle
after the acknowledge at the partition's pins, both for this BUSY ending
and for the stop's gate enable (section 6.4). A table read whose
acknowledge came just before the reset returns the word it read.

When the last command of a packet has completed, the ``dsp_clk`` side
returns a response with the packet's 4-bit sequence tag through a toggle
handshake. The ``cfg_clk`` side waits up to 256 cycles for the response with
its own tag, counted from the cycle in which the decoder takes the
packet's last byte, and otherwise sends TIMEOUT. For the last byte at
``cfg_in`` in cycle b, the decoder waits in cycles b+2 to b+257, and the
first byte of TIMEOUT is in cycle b+259. A response with another tag is
dropped. A packet takes the tag after the previous packet's. After a reset
of the decoder, the first packet takes the tag after the last one pushed
into the FIFO, which a register reset by ``rst_n`` only holds, so the late
response of a packet dropped by ``cfg_rst_n`` never matches a newer
packet. Because ``cfg_rst_n`` clears the decoder between two ``cfg_clk``
edges, that register loads only from the staging registers, never from
the decoder.

While ``dsp_clk`` is lost (section 6.3), as seen through a synchronizer in
``cfg_clk``, or while the FIFO is full, a command is not queued and the
packet is answered REFUSED.

6. Clocks, resets and stops
===========================

6.1 Clocks
----------

Each pair's clock ``pclk_x`` is ``dsp_clk`` through a latch-based clock gate
(``sg13g2_slgcp_1``) whose enable register is on ``dsp_clk``. The pair
receives edge k exactly when the enable register holds 1 in cycle k-1. In
scan mode every clock root takes ``scan_clk`` and every gate is enabled by
``scan_en``.

6.2 Resets
----------

The resets are listed below. Each asserts asynchronously and releases through
a two-stage synchronizer of its own clock.

=====================  ========  =================================  ==============================
Domain                 Clock     Asserted by                        Released
=====================  ========  =================================  ==============================
configuration decoder  cfg_clk   ``rst_n``, ``cfg_rst_n``           2-stage synchronizer
command bridge         both      ``rst_n``                          2-stage synchronizer in each
register bank          dsp_clk   ``rst_n``                          2-stage synchronizer
reference              ref_clk   ``rst_n``                          2-stage synchronizer
pair x                 pclk_x    ``rst_n``, clock loss, SOFT_RESET  16 counted ``dsp_clk`` edges
=====================  ========  =================================  ==============================

A pair's reset is driven by a ``dsp_clk`` register in the spine. It asserts
asynchronously with ``rst_n`` or the clock-loss flag, and synchronously one
edge after SOFT_RESET is written 1. It releases at an edge at which
SOFT_RESET is 0 and a counter has seen 16 ``dsp_clk`` edges since ``rst_n``
and the clock-loss flag were both released through a two-stage synchronizer.
For ``rst_n`` rising in cycle c, with ``dsp_clk`` running, the pair resets
release at edge c+19.

A pair in reset drives 0 on every output. The table clear starts at its first
edge after release. In scan mode every reset that a register drives is
replaced by the ``rst_n`` pin, so shift never resets a flop.

Reset of one domain alone has the following effect:

- ``cfg_rst_n``: the packet being received or answered is dropped without a
  response. Queued commands still execute, and their late response is
  dropped by its tag. Registers and pairs are not affected. The first start
  byte captured at the second ``cfg_clk`` edge after ``cfg_rst_n`` rises, or
  later, begins a packet. The same edge holds after ``rst_n``.
- SOFT_RESET of pair x: pair x only. Its table, integrators, gain and
  monitor restart from zero and its table is cleared. Its settings and the
  other pairs are not affected, and its open table requests end as BUSY.
  Because one packet is handled at a time and a packet holds one kind of
  command, SOFT_RESET cannot meet a table request in flight from the ports,
  so that case arises only through ``rst_n`` or a clock loss.
- clock loss: all four pairs, as for SOFT_RESET.
- ``rst_n``: everything, with registers back to their reset values.

6.3 Clock loss
--------------

A ``dsp_clk`` register toggles every eight cycles. The reference domain
synchronizes the toggle through two stages and sets the clock-loss flag when
six ``ref_clk`` cycles pass without a change. It clears the flag at the
first change after that. The flag resets the pair-reset counter of section
6.2 and the four pair resets, so that no pair leaves reset before
``dsp_clk`` has run 16 cycles after the flag clears.

From release 1.3 scan mode holds the flag at 0. While ``scan_mode`` is 1 and
``scan_en`` is 0, the flag loads 0 at every edge of its clock, which is
``scan_clk`` in scan mode. In shift it is a bit of a scan chain. While
``scan_mode`` is 0 the flag behaves as in release 1.2.

In scan mode the toggle register and the reference domain both take
``scan_clk``, so the synchronized toggle changes only every eight edges.
In release 1.2 the flag therefore rose for two edges in every eight
whenever ``scan_en`` was 0, and a command that met it was refused (section
5.4). The block could not be configured through its ports in scan mode.
From release 1.3 every command is queued in scan mode and answered as in
functional mode. The pair resets follow ``rst_n`` in scan mode (section
6.2), so the flag never reset a pair there, and nothing changes in
functional mode. A capture that gave the flag as 1 gives it as 0.

Note that both ports of every table macro stay idle in scan mode, as in
earlier releases. A table write in scan mode is answered but not stored,
and a table read or a cancellation read gives the macro's last output.

The block is reset with ``rst_n`` after scan mode and before functional use
("Listowel-BLW integration notes", section 8). The watchdog's count of
silent cycles is not held in scan mode, and the flag rises only as that
count steps from five to six. Without the reset, two cases differ from
this section:

- The flag can rise once just after ``scan_mode`` falls, even with
  ``dsp_clk`` running, and reset the pairs.
- If scan mode is entered with the flag up and left within about eight
  ``scan_clk`` edges, before the toggle has changed, while ``dsp_clk`` is
  still lost, the count stays at six and the flag stays at 0. The pairs
  stay in reset, but packets are queued and answered TIMEOUT, not REFUSED.

6.4 Stop and wake
-----------------

The reference domain registers ``pwr_stop[x] | pwr_lpi`` as the stop request
of pair x. Its two-stage ``dsp_clk`` synchronizer drives the gate enable: the
enable falls when the synchronized request is 1 and pair x has no table
request in flight, and rises when the synchronized request is 0. While it
is closed, the pair's registers and table hold their contents.

``out_valid[x]`` in cycle k+1 is the partition's ``out_valid`` after edge k
if the pair received edge k as its fifth or later edge since its gate last
reopened after a stop, and 0 otherwise, so outputs that were held in the
pipeline during a stop are never marked valid. After ``rst_n`` the count
starts as if five edges had passed. ``out_sample`` carries the partition's output
register in every cycle. For the first ``ALIGN_DEPTH + 4`` edges that the
pair receives after its gate reopens following a stop, its
``in_dec_valid`` is 0, so the
integrators take d = 0 and the updates and the monitor are held off,
because those decisions answer samples from before the stop.

``pwr_awake[x]`` is the pair's gate enable and reset state (1 when the gate
is open and the reset released), registered in ``dsp_clk`` and synchronized
into ``ref_clk`` through two stages. The clock-loss flag clears that
``dsp_clk`` register at once, because ``dsp_clk`` is not running to update it.

The wake latency is counted from the ``dsp_clk`` cycle in which
``pwr_stop[x]`` (or ``pwr_lpi``) is first seen low at the port to the first
cycle in which ``out_valid[x]`` is 1 again, and must not exceed 40 cycles.
The other pairs are never affected by a stop or wake.

7. Ordering and collisions
==========================

The cases where two requests meet on one address or resource are listed
below with their outcome.

===============================================  ===================================================
Case                                             Outcome
===============================================  ===================================================
cancellation read and any write, same address    read dropped, written word used (section 4.7)
update read and a write still in flight          newest in-flight word forwarded, read dropped if
                                                 the write lands at the read's edge
table request while adaptation is on             BUSY, nothing accessed
table request during the clear                   BUSY
table request during a self-test                 BUSY (section 4.10)
self-test start to a pair that is not ready      BUSY, nothing starts (section 5.3)
table request to a stopped or reset pair         BUSY from the top, no ``tbl_req``
stop request with a table request in flight      gate closes after the acknowledge
pair reset with a table request in flight        request ends BUSY, late acknowledge ignored
STATUS clear in a cycle with the pair in reset   RESET_SEEN stays 1 (section 5.3)
register write and table request, same packet    cannot occur (one command kind per packet)
two register writes in one cycle                 cannot occur (one command per cycle)
``cfg_rst_n`` during a command push              command stored whole or not at all
packet during another packet's answer            ignored, no response
===============================================  ===================================================
