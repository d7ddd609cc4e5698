==============================================================================
Whitchurch-FDC interface
==============================================================================

.. Ports, command packets, register map and status codes

1 Ports
=======

Whitchurch-FDC has one flat level, ``whitchurch_fdc``. Every port is a scalar
or a packed vector. Inputs on the sample, command and scan interfaces are
sampled on the rising edge of the clock named in the table below.

=====================  =====  =========  =========  =============================================
Port                   Dir    Width      Clock      Function
=====================  =====  =========  =========  =============================================
``clk_core``           in     1          --         core clock, 133.3 MHz (137.9 MHz after ECO)
``rst_core_n``         in     1          async      core reset, active low
``s0_axis_tdata``      in     16         clk_core   lane 0 sample, I in 7:0, Q in 15:8
``s0_axis_tvalid``     in     1          clk_core   lane 0 sample valid
``s1_axis_*``          in     16, 1      clk_core   lane 1, as lane 0
``s2_axis_*``          in     16, 1      clk_core   lane 2, as lane 0
``s3_axis_*``          in     16, 1      clk_core   lane 3, as lane 0
``m_axis_tdata``       out    24         clk_core   combined sample, I in 11:0, Q in 23:12
``m_axis_tvalid``      out    1          clk_core   combined sample valid
``clk_cfg``            in     1          --         config clock, 50 MHz, asynchronous to clk_core
``rst_cfg_n``          in     1          async      config reset, active low
``cmd_tdata``          in     32         clk_cfg    command word
``cmd_tvalid``         in     1          clk_cfg    command word valid
``cmd_tlast``          in     1          clk_cfg    last word of a command packet
``cmd_tready``         out    1          clk_cfg    command word accepted
``rsp_tdata``          out    32         clk_cfg    response word
``rsp_tvalid``         out    1          clk_cfg    response word valid
``rsp_tlast``          out    1          clk_cfg    last word of a response packet
``rsp_tready``         in     1          clk_cfg    response word accepted
``scan_en``            in     1          both       scan shift enable, 0 in functional mode
``scan_mode``          in     1          static     test mode, 0 in functional mode
``scan_in``            in     8          both       scan chain inputs
``scan_out``           out    8          both       scan chain outputs, held low until stitched
=====================  =====  =========  =========  =============================================

Samples and output values are two's complement. A transfer on a command or
response stream takes place on a rising ``clk_cfg`` edge at which TVALID and
TREADY are both high.

2 Sample streams
================

2.1 Timing
----------

The sample inputs and the output have no TREADY and are never stalled.
Rising edges of ``clk_core`` are numbered from the release of ``rst_core_n``:
edge 1 is the first rising edge at which ``rst_core_n`` is sampled high.

* Sample x_k(n) of lane k is the value of ``sk_axis_tdata`` sampled at edge
  n + 4, for n = 0, 1, 2 and so on. A sample whose ``sk_axis_tvalid`` is low
  at that edge is taken as zero, and sets the lane's gap flag when the lane
  is enabled for output sample n.
* Output sample y(n) is driven on ``m_axis_tdata`` from edge n + 11 until
  edge n + 12, so the output latency from the sampling edge of x(n) to the
  launching edge of y(n) is exactly 7 cycles.
* ``m_axis_tvalid`` is low while the core is in reset and up to edge 10, and
  high from edge 11 onwards in every cycle. ``m_axis_tdata`` is zero until
  edge 11.

While the core is in reset, the sample inputs are ignored and
``m_axis_tdata`` is zero. The value n is the sample count. It is kept in a
48-bit counter that wraps at 2^48.

2.2 Output value
----------------

The output is

    y(n) = sat12( (S(n) + 8) >> 4 ),   S(n) = sum over enabled lanes k of T_k(n)

for I and Q separately, where T_k(n) is the lane term of section 4.3 of the
specification, ``>>`` is an arithmetic shift and sat12 clips to -2048 to
2047. A clipped value sets the output saturation flag.

3 Command and response packets
==============================

3.1 Command header
------------------

Every command packet starts with a header word, laid out as in the table
below. The packet carries its data words after the header, and TLAST is high
on its last word and on no other word.

=========  ==========  ======================================================
Bits       Field       Value
=========  ==========  ======================================================
31:24      marker      0xA5
23:20      opcode      1 WRITE, 2 READ, 3 ARM, any other value is unknown
19:8       address     first register address (word address)
7:4        count       number of registers, 1 to 4 (WRITE, READ); 2 (ARM)
3:1        reserved    0
0          parity      chosen so that the 32 header bits hold an odd number
                       of ones
=========  ==========  ======================================================

The three commands are as follows.

=========  ===========================  ======================================
Opcode     Data words after header      Action
=========  ===========================  ======================================
WRITE      count words                  writes registers address to
                                        address + count - 1
READ       none                         reads registers address to
                                        address + count - 1
ARM        2 words                      starts an update (section 5); the
                                        address field must be 0
=========  ===========================  ======================================

The two data words of ARM are the apply count and the lane mask.

======  ==========  ====================================================
Word    Bits        Field
======  ==========  ====================================================
1       31:0        apply count N, bits 31:0
2       15:0        apply count N, bits 47:32
2       19:16       lane mask, bit k selects lane k
2       31:20       reserved, ignored
======  ==========  ====================================================

3.2 Malformed packets
---------------------

A packet is malformed when its header has a wrong marker or parity, an
unknown opcode, a count outside the range above, a reserved bit set, an
address range that leaves the register map or, for WRITE, holds a read-only
register, or, for ARM, an address other than 0, or when TLAST comes before
or after the packet's last word. A
malformed packet changes nothing and gets exactly one response, with status
ERROR and no data words. After a malformed header the parser discards every
word up to and including the next word with TLAST high; a malformed header
that carries TLAST ends its packet itself. A packet that is too
long is answered when its last expected word arrives without TLAST, and the
rest of it is discarded up to TLAST.

A WRITE is held in the parser until its last word, so a malformed WRITE
writes no register.

3.3 Response packets
--------------------

Every command packet gets exactly one response packet, and responses leave
in the order of their commands. The response header is laid out as below,
followed by count data words for a READ with status OK, and by nothing
otherwise. TLAST is high on the last word of the response.

=========  ==========  ======================================================
Bits       Field       Value
=========  ==========  ======================================================
31:24      marker      0x5A
23:20      opcode      the command's opcode, or 0 when the header itself was
                       malformed
19:16      status      table below
15:12      count       number of data words that follow
11:1       reserved    0
0          parity      odd parity over the 32 bits
=========  ==========  ======================================================

The status codes are as follows.

======  ================  ============================================================
Code    Name              Meaning
======  ================  ============================================================
0       OK                done; for ARM, the update is accepted
1       ERROR             malformed packet, nothing changed
2       BUSY              an update is in flight: a WRITE to a shadow register or an
                          ARM is refused, and nothing changed
3       CORE_IN_RESET     the core is in reset: a READ that includes a core register,
                          or an ARM, is refused, and nothing changed
======  ================  ============================================================

The response header is offered from the edge that takes the word that
decides it (the last word, a malformed header, or the word at which TLAST
comes early or is missing), or, for a READ of a core register, within 12
config cycles after that edge. ``rsp_tdata`` and ``rsp_tlast`` carry no
meaning while ``rsp_tvalid`` is low. ``cmd_tready`` is low while a response is waiting for an earlier one, and
while the config domain is in reset. No command is dropped. A command never
waits for the core to respond, except that a READ of a core register waits
for one status snapshot (section 4.3), which takes at most 12 config cycles.

4 Register map
==============

Unused bits of every register read as zero.

4.1 Global registers
--------------------

Addresses are word addresses. Every address not listed here or in section
4.2 is outside the map.

=======  ================  ======  ========  =================================================
Addr     Name              Access  Domain    Content
=======  ================  ======  ========  =================================================
0x000    ID                R       config    0x4644_4301
0x001    ARM_STATUS        R       config    1:0 update state: 0 idle, 1 pending, 2 aborted by
                                             a core reset; 3 core in reset
0x002    APPLY_COUNT_LO    R       config    apply count of the last ARM, bits 31:0
0x003    APPLY_COUNT_HI    R       config    15:0 apply count bits 47:32; 19:16 lane mask
0x010    UPDATE_OUTCOME    R       core      1:0 outcome of the last update since the core
                                             reset: 0 none, 1 applied, 2 applied late,
                                             3 dropped by a config reset; 15:8 number of
                                             outcomes since the core reset, modulo 256
0x011    COUNT_LO          R       core      sample count, bits 31:0
0x012    COUNT_HI          R       core      15:0 sample count, bits 47:32
0x013    FLAGS             R       core      sticky flags, cleared by the read that returns
                                             them: bit k gap on lane k, bit 4+k delay limit
                                             on lane k, bit 8+k rate limit on lane k, bit 12
                                             output saturation
=======  ================  ======  ========  =================================================

A READ whose range includes a core register takes one snapshot of all core
registers, and all of its core words come from that snapshot. If the range
includes FLAGS, the flags that the snapshot returns are cleared in the same
core cycle as the capture, so no flag is lost or returned twice. A config
register is read at the edge that takes the response word before it, so
ARM_STATUS can change while a response waits.

4.2 Lane shadow registers
-------------------------

Lane k (0 to 3) has eight shadow registers at 0x100 + 0x10 * k + offset. They
are read and written by the config domain, and loaded into the lane's active
state when an update selecting the lane is applied.

======  ==================  ======  ================================================
Offset  Name                Access  Content
======  ==================  ======  ================================================
0       DELAY_LO            RW      delay d bits 31:0
1       DELAY_HI            RW      delay d bits 63:32
2       RATE_LO             RW      rate bits 31:0
3       RATE_HI             RW      rate bits 63:32
4       RATE_CHANGE         RW      rate change, 32 bits signed
5       PHASE               RW      phase, 32 bits
6       FREQUENCY           RW      frequency word, 32 bits
7       GAIN                RW      11:0 gain, unsigned; 16 enable
======  ==================  ======  ================================================

Unused bits are ignored on write. The formats are given in
section 4 of the specification. After a config reset every shadow register
reads zero.

4.3 Core registers and snapshots
--------------------------------

Core registers are captured in the core domain on request and read from the
capture, so a value is never torn. The snapshot registers have no reset. A
snapshot that a core reset cuts short is answered with CORE_IN_RESET.

5 Updates
=========

5.1 Normal operation
--------------------

An update is started by ARM with apply count N and a lane mask. Every
selected lane loads all of its shadow registers so that output sample y(N)
is the first output sample that uses the new values: every term of y(N) uses
the new delay, rate, rate change, phase, frequency, gain and enable, and
every term of y(N - 1) the old ones. Lanes that the mask does not select keep
their values.

ARM is answered at once: OK when the update is accepted, BUSY while another
update is in flight, and CORE_IN_RESET while the core is in reset. From an
accepted ARM until the update is done, ARM_STATUS reads pending, and the
shadow registers, the apply count and the lane mask are held: a WRITE to a
shadow register is answered BUSY and ignored. WRITEs to nothing else exist,
since every global register is read-only. One update is in flight at a time.

The core compares counts modulo 2^48. N is late when, at the core cycle in
which the core first sees the arm request with count c, (N - A - c) mod 2^48
is 2^47 or more, where A = 14 is the apply lead of the core. A late update is
applied from the first sample count that the core can still reach, which is
c + A + 1, and its outcome is applied late. An update is on time when N is at
least c + A, and is then applied from y(N) exactly. The core sees the arm
request within 3 config cycles plus 3 core cycles after the edge that takes
the ARM's last word. An ARM whose apply count is at least 200 counts past
the count that a READ of COUNT_LO returned, and whose last word is taken
within 1 us of that READ's last word, is therefore on time.

When the update is done, UPDATE_OUTCOME records applied or applied late and
the count of outcomes rises by one. ARM_STATUS returns to idle once the
core's done has crossed to the config side and the withdrawn request has
crossed back. The outcome is recorded at count N + 4 (for a late update, its
first new sample plus 4), so a snapshot whose COUNT is N + 5 or more shows
it. Each crossing takes up to 4 config cycles plus 4 core cycles, so
ARM_STATUS reads idle by 36 core cycles after count N at 133.3 MHz and
50 MHz. A READ of ARM_STATUS, a shadow WRITE or an ARM in that interval may
still find the update pending.

5.2 Resets during an update
---------------------------

A core reset while an update is pending ends it without applying it.
ARM_STATUS then reads aborted by a core reset until the next accepted ARM,
and UPDATE_OUTCOME is reset to none with a count of 0.

A config reset while an update is pending withdraws the arm request at the
third ``clk_cfg`` edge after ``rst_cfg_n`` falls. The core applies the update
in full if its apply strobe issues at or before the core cycle in which the
core sees the withdrawal, at most 60 ns and 3 core cycles after
``rst_cfg_n`` falls; it then records applied or applied late. Otherwise
it drops the update, changes no lane and records dropped by a config reset.
In either case every selected lane loads all of the new values or none of
them, since the shadow registers, the apply count and the lane mask are held
through the config reset and cleared only in the first config cycle after it
ends, which is at least 100 ns after the core has seen the withdrawal.
UPDATE_OUTCOME, which lies in the core, keeps its value through the config
reset, so the controller can read what happened.

5.3 Requests that meet
----------------------

The table below gives the outcome wherever two requests meet on one register
or resource.

=================================================  ==================================================
Case                                               Outcome
=================================================  ==================================================
WRITE to a shadow register while an update is      BUSY, nothing written
in flight
ARM while an update is in flight                   BUSY, the first update goes on unchanged
ARM while the core is in reset                     CORE_IN_RESET, nothing armed
READ including a core register while the core      CORE_IN_RESET, no data words
is in reset, or cut short by a core reset
READ of a shadow register while an update is in    OK, the held value
flight
Skew-buffer read against the bank's write slot,     the write takes the slot, and the read issues in
or against another read of the same bank at an     the next cycle; the output is not affected
update
Apply strobe against a config reset                all or none of each selected lane, as in 5.2
Apply strobe against a core reset                  the core reset wins; nothing is applied
Two READs of FLAGS                                 each flag event is returned by exactly one read,
                                                   except that flags in a response cut by a config
                                                   reset are lost
ARM accepted while the core's reset is still       OK, and ARM_STATUS then reads aborted
crossing to the config domain
ARM while an update is in flight and the core's    BUSY
reset is still crossing
Core reset after the apply strobe, before the      ARM_STATUS reads idle or aborted, and the lanes
done has crossed                                   are reset either way
=================================================  ==================================================

6 Resets
========

Each reset input is sampled on the rising edges of its own clock, for
assertion and release alike. Counting those edges after ``rst_core_n`` or
``rst_cfg_n`` falls, ``cmd_tready`` closes at edge 2, and the logic and the
output ports enter reset at edge 3, so every output port changes only on a
rising edge of its own clock. Up to edge 3 the domain runs as before.
After the reset rises, the logic and the ports leave reset at edge 3.
Each reset must be held low for at least 160 ns (8 ``clk_cfg`` cycles). The
effects of each reset alone are listed below.

=================  =========================================================================
Reset              Effect
=================  =========================================================================
``rst_core_n``     clears the accumulators (delay 16.0, rate and rate change 0, phase and
                   frequency 0), sets every gain and enable to 0, restarts the sample count
                   at 0 after release, holds ``m_axis_tvalid`` low and ``m_axis_tdata`` at 0,
                   ignores the sample inputs, clears the flags and UPDATE_OUTCOME, and
                   marks the skew buffers empty so that reads of unwritten samples return 0.
                   The config domain sees the core in reset (ARM_STATUS reads 3) and aborts
                   a pending update. The shadow registers are kept.
``rst_cfg_n``      holds ``cmd_tready`` and ``rsp_tvalid`` low, returns ARM_STATUS to idle
                   (an abort recorded before is forgotten), clears the parser, the
                   response logic and the arm request at edge 3, and clears the shadow
                   registers, the apply count and the lane mask in the first config cycle
                   after release. The core keeps running on its active values.
=================  =========================================================================

Edges of ``clk_cfg`` are numbered from the release as for the core. The
first command word can be accepted at edge 4, as the first sample is at edge 4
of ``clk_core`` (section 2.1). A command whose last word is taken at edge 1 or 2
after ``rst_cfg_n`` falls takes effect, and the words of its response that
are not taken by edge 3 are lost. An ARM taken there may raise the arm
request for one cycle and be applied as in section 5.2. The router must reset its own partial command and response
packets with ``rst_cfg_n``.
