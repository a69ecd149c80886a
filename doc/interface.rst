Helmsmana-CFG interface specification
=====================================

Helmsmana-CFG is the loop-mode configuration sequencer of one array DSP core.
In array mode it delivers one 4,096-bit configuration context per cycle to the
8x8 functional-unit array, 1,024 bits to each 16-FU quadrant, and it loads the
next kernel's contexts over a 128-bit AXI4 read port while the current kernel
runs. This document gives everything that is seen at the ports and registers of
the top (``helm_cfg``) and of the hardened slice (``helm_slice``), with the
outcome wherever two requests meet on one address or resource. The plan
(doc/plan.rst) gives the floorplan, clocking and budgets.

All cycle numbers count rising edges of ``clk``. "Sampled at edge n" means the
value present just before edge n; "after edge n" means the value that a
register takes at edge n.

Sizes
-----

=============================  ========  ==========================================
item                           value     note
=============================  ========  ==========================================
quadrants (slices)             4         ``u_slice0`` at the west end
banks per slice                2         ``HELM_BANKS`` in rtl/helm_config.vh, 1 to 3
contexts per bank              64        index 0 to 63
context width                  4,096     1,024 bits per quadrant
FU words per quadrant          16        64 bits each
parts per quadrant             4         256 bits each, one SRAM per bank and part
initiation interval (II)       1 to 64   contexts in a kernel
stages                         1 to 16   bits of the stage mask
rotating register file         8         entries, base 0 to 7
kernels (descriptors)          256       kernel number 0 to 255
fill FIFO                      256       entries of 256 bits (16 contexts)
=============================  ========  ==========================================

Context format
--------------

FU word ``f`` (0 to 15) of quadrant ``q`` is ``cfg_word[1024q+64f+63 : 1024q+64f]``.
Part ``j`` of quadrant ``q`` is ``cfg_word[1024q+256j+255 : 1024q+256j]`` and holds
FU words ``4j`` to ``4j+3``. The slice reads or changes only these fields:

=========  ===========  ================================================================
bits       field        slice action
=========  ===========  ================================================================
63:60      ``stage``    selects a bit of the issued stage mask
59         ``op_en``    cleared when the stage is not active
58         ``rf_we``    cleared when the stage is not active
57         ``out_we``   cleared when the stage is not active
56         ``pred_we``  cleared when the stage is not active
55         ``st_en``    cleared when the stage is not active
54:52      ``rf_wa``    plus the rotating base, modulo 8
51:49      ``rf_ra1``   plus the rotating base, modulo 8
48:46      ``rf_ra0``   plus the rotating base, modulo 8
45:0       operation    passed unchanged
=========  ===========  ================================================================

A stage is active when ``stage_mask[stage]`` is 1. The address fields are
offset in every word, active or not.

In memory a context occupies 512 bytes from a 512-byte aligned address, little
endian: byte ``b`` of the context holds bits ``[8b+7:8b]`` of the 4,096-bit
word. AXI beat ``k`` (0 to 31) of a context therefore holds bits
``[128k+127:128k]``, and beats ``2p`` and ``2p+1`` form part ``p`` (0 to 15),
which goes to slice ``p/4`` as its part ``p mod 4``. Context ``c`` of a kernel
lies at the descriptor's base address plus ``512c``.

Kernel descriptor
-----------------

=========  ===============  =================================================
bits       field            meaning
=========  ===============  =================================================
30:0       ``base``         context base address bits [39:9]
31         reserved         reads as written
37:32      ``ii_m1``        II minus 1
41:38      ``stages_m1``    stage count minus 1
45:42      ``exit_stage``   stage of the exit operation, at most ``stages_m1``
62:46      reserved         reads as written
63         ``valid``        the descriptor may be loaded
=========  ===============  =================================================

A kernel loads its contexts 0 to II-1. A descriptor whose ``valid`` bit is 0 is
never loaded, and an ``exit_stage`` above ``stages_m1`` is taken as
``stages_m1``.

Top ports
---------

Budgets are shares of the ``clk`` period and are held at the mean clock arrival
of the port registers. Every functional input is driven by one
``BUFx2_ASAP7_75t_R`` and every output drives 10 fF.

==========================  ====  =====  =====  =============================================
port                        dir   width  edge   function
==========================  ====  =====  =====  =============================================
``clk``                     in    1      east   core clock, 945 MHz (A0), 983.04 MHz (B0)
``rst_n``                   in    1      east   core reset, low active, asynchronous assert
``apb_clk``                 in    1      east   APB clock, 100 MHz, asynchronous to ``clk``
``apb_rst_n``               in    1      east   APB reset, low active, asynchronous assert
``scan_en``                 in    1      east   scan shift enable
``test_mode``               in    1      east   bypasses the reset synchronizers
``scan_in``                 in    19     east   scan chain inputs
``scan_out``                out   19     east   scan chain outputs
``cfg_word``                out   4096   south  configuration words, 35.39% output budget
``cfg_valid``               out   4      south  one per quadrant, 35.39%
``array_exit``              in    1      south  exit test result, 35.39% input budget
``array_status``            in    4      south  nonzero aborts the kernel, 35.39%
``vliw_cmd_valid``          in    1      east   command valid, 45.22%
``vliw_cmd_ready``          out   1      east   command accepted when both are high
``vliw_cmd_op``             in    1      east   0 start, 1 prefetch
``vliw_cmd_kernel``         in    8      east   kernel number
``vliw_done_valid``         out   1      east   one-cycle pulse, kernel ended
``vliw_done_status``        out   2      east   how it ended (table below)
``vliw_array_mode``         out   1      east   the array is executing contexts
``axi_arvalid``             out   1      east   AXI4 read address channel, 50.14%
``axi_arready``             in    1      east
``axi_araddr``              out   40     east
``axi_arlen``               out   8      east   always 15
``axi_arsize``              out   3      east   always 4 (16 bytes)
``axi_arburst``             out   2      east   always 1 (INCR)
``axi_arid``                out   4      east   ``CTRL.axi_id``
``axi_rvalid``              in    1      east   AXI4 read data channel, 50.14%
``axi_rready``              out   1      east
``axi_rdata``               in    128    east
``axi_rresp``               in    2      east
``axi_rlast``               in    1      east
``axi_rid``                 in    4      east
``ldst_in``                 in    1024   north  load/store bus, 50.14%
``ldst_out``                out   1024   south  ``ldst_in`` two cycles later, 50.14%
``apb_psel``                in    1      east   APB, 4 ns on ``apb_clk``
``apb_penable``             in    1      east
``apb_pwrite``              in    1      east
``apb_paddr``               in    12     east   byte address, bits 1:0 ignored
``apb_pwdata``              in    32     east
``apb_prdata``              out   32     east
``apb_pready``              out   1      east
``apb_pslverr``             out   1      east
==========================  ====  =====  =====  =============================================

Quadrant ``q`` owns ``cfg_word[1024q+1023:1024q]``, ``cfg_valid[q]`` and bits
``[256q+255:256q]`` of ``ldst_in`` and ``ldst_out``. Scan chain ``4q+c`` is
chain ``c`` of slice ``q``; chains 16 and 17 are the top's core chains and
chain 18 its APB chain.

Done status
~~~~~~~~~~~

======  ==========================================================================
value   meaning
======  ==========================================================================
0       the kernel ended after an accepted exit and its epilog
1       the kernel was aborted by a nonzero ``array_status``
2       the kernel's load failed on an AXI error (no context was issued)
3       the kernel's descriptor is not valid (no context was issued)
======  ==========================================================================

Normal operation
----------------

VLIW commands
~~~~~~~~~~~~~

A command is accepted at an edge where ``vliw_cmd_valid`` and
``vliw_cmd_ready`` are both sampled high. The block holds one command at a time
in its command register, and ``vliw_cmd_ready`` (a register output) is high
when that register is empty and the core is out of reset. A command stays in
the register until it can be taken:

- a start is taken when no kernel is running, waiting for its load or draining;
- a prefetch is taken when it needs no load, or when the loader can accept a job.

``vliw_cmd_ready`` is therefore low while a start waits behind a running kernel
or a prefetch waits for the loader. A start whose kernel a prefetch is loading
is taken and waits for that load in the controller, so ``vliw_cmd_ready`` rises
again.

A kernel is *resident* when a bank tag holds its number in the state loading,
loaded, pending or running and the tag is not stale. A start of a resident,
loaded or pending kernel needs no descriptor read: it uses the loop parameters
that its tag copied at load time.

Start latency
~~~~~~~~~~~~~

When a start of a loaded or pending kernel is accepted at edge n while no
kernel is running, context 0 is in the controller's issue register after edge
n+2 and ``cfg_valid`` and ``cfg_word`` show it after edge **n+6**. This start
latency of 6 cycles is fixed. A start accepted at the edge at which a done
pulse rises, or later, counts as accepted while no kernel is running. A start
that must wait for a load issues context 0 no earlier than 2 cycles after the
load ends.

Context sequence
~~~~~~~~~~~~~~~~

A kernel has II contexts, S stages and exit stage E. The loop controller keeps
the context index ``i``, the stage mask ``M`` (bit ``s`` set while an iteration
is in stage ``s``) and the rotating base ``r``. A kernel starts with
``i = 0``, ``M = 1`` and ``r = 0``. Each cycle in which ``M`` is nonzero the
controller issues context ``i`` with mask ``M`` and base ``r`` to all four
slices, which present it at ``cfg_word`` 4 cycles later, one context per cycle
with no gap. From each issued state the next is:

1. ``wrap`` is ``i == II-1``; the next index is 0 on a wrap, else ``i+1``.
2. On a wrap the mask shifts left by one, bits at and above S are dropped, and
   bit 0 is set (a new iteration enters) unless an exit has been accepted in
   this kernel, now or earlier. The base steps to ``(r+1) mod 8``.
3. If an exit is accepted now, the iterations younger than the exiting one are
   squashed. The exit comes from the context issued six cycles before the
   state being formed (see below), in which the exiting iteration was in stage
   E. It has moved one stage on at every wrap since, so it is now in stage
   E+w, where w counts the wraps of the six transitions from that context to
   the new state, this one included. The clear covers mask bits 0 to E+w-1,
   after the shift of step 2. If E+w is S or more, the exiting iteration has
   left the pipeline and the whole mask is cleared.
4. If a nonzero status is accepted now, the mask is cleared.

The kernel ends when the mask becomes zero. Contexts already issued still reach
``cfg_word``. Example: II 2, S 4, E 1, the exit operation in context 1. The
exiting iteration's context 1 is issued at cycle t with mask 0011, so the
iteration is the one in stage 1. Its exit is sampled at the end of cycle t+5
and forms the state of cycle t+6. The six transitions out of cycles t to t+5
hold three wraps (out of the contexts 1 of cycles t, t+2 and t+4), so the
iteration is in stage 4, past the last one, and the mask is cleared: its
stages 2 and 3 were issued in cycles t+1 to t+4 already. With II 8 the same
exit finds no wrap and clears bit 0 only, and the epilog issues the rest of
stage 1 and then stages 2 and 3 of the exiting iteration and of the older
ones.

Array exit and status
~~~~~~~~~~~~~~~~~~~~~

The array captures ``cfg_word`` at the edge that ends a context's cycle at the
pins and executes the context in the next cycle. It presents that context's
``array_exit`` and ``array_status`` in the cycle of execution, and the block
samples them at the edge that ends it, so a context issued in cycle t is
answered at the end of cycle t+5. The round trip is fixed, since the kernels
are scheduled for it.

Exit and status are therefore accepted at edge m only when ``cfg_valid`` was
high two cycles before edge m (the array executed a context of the running
kernel in the cycle before edge m). A status is accepted from every executed
context of the kernel, the last one included, until one aborts it. An exit is
accepted only while the mask is not yet zero, and at most once per kernel;
later ones are ignored. An accepted exit decides the context that enters the
issue register at edge m itself. An accepted nonzero status aborts the kernel,
wins over an exit sampled at the same edge, and is recorded in ``ERROR``.
Levels that are still high from an earlier kernel are ignored until the next
kernel's first context executes.

Handback
~~~~~~~~

``vliw_array_mode`` is high exactly in the cycles in which ``cfg_valid`` is
high or the array executes a context, which is the cycle after each of them.
In the first cycle after the array has executed a kernel's last context (two
cycles after that context left ``cfg_word``), ``vliw_array_mode`` is low and
``vliw_done_valid`` is high for one cycle with the status, which includes the
last context's own ``array_status``. A start that fails pulses ``vliw_done_valid`` without raising
``vliw_array_mode``: with status 2 within 8 cycles of being taken when its tag
is already failed, or of the failing beat; with status 3 within 8 cycles of the
loader's descriptor read. Two done pulses are never in adjacent cycles. A prefetch never pulses ``vliw_done_valid``. Done pulses
come in the order of the starts.

Bank tags and loads
~~~~~~~~~~~~~~~~~~~

Each bank has a tag: kernel number, state, stale flag and the loop parameters
(II, stage count, exit stage) copied from the descriptor when its load began.

========  ====  ==================================================================
state     code  meaning
========  ====  ==================================================================
empty     0     holds nothing
loading   1     a load is writing this bank
loaded    2     holds a complete kernel
pending   3     holds a complete kernel that a prefetch named and no start has used
running   4     the running kernel's contexts are read from this bank
failed    5     the last load into this bank ended with an AXI error
========  ====  ==================================================================

A prefetch of a loaded kernel makes its tag pending, and a prefetch of a
loading, pending or running kernel changes nothing. Any other start or
prefetch (a miss, a failed or a stale kernel) asks the loader for a load, except
that a start of a kernel whose tag is failed and not stale ends at once with
status 2. At the end of a kernel, at the edge at which its done pulse rises,
its bank becomes loaded, or empty if the tag was made stale while it ran. A
command taken at that edge still sees it running.

A load chooses its bank at the edge after it presents its first read address,
in this order, lowest bank number first within each step:

1. the failed bank that holds this kernel;
2. an empty or failed bank;
3. a loaded bank;
4. for a start only, a pending bank.

Loading, running and pending banks are otherwise never taken. A loaded bank
counts as pending from the edge at which a prefetch of its kernel is taken, so
a start's load chooses it only in step 4 and a prefetch's load never does.

A prefetch that finds no bank is still accepted by the loader, which reads its
contexts into the 16-context fill FIFO and writes none until a bank frees. A
bankless load asks again at every edge until it gets a bank, and a load that
fails or is abandoned before it has one leaves no tag. A start that misses
while the loader holds a bankless prefetch of the start's own kernel takes that
job over, and the job gets a bank by the same order. A bankless prefetch of
another kernel is abandoned instead. A prefetch that needs a load while the
loader holds a bankless prefetch is accepted and dropped, since no bank could
take it either, which keeps the command register free for the start that will
free a bank. The abandon takes effect at the edge after the start is taken, or
after the loader holds the prefetch without a bank if that comes later; after
that edge the prefetch presents no new address and drains. For up to two edges
after a bankless prefetch fails or is abandoned, a prefetch that needs a load
may still be dropped for it. A prefetch that needs a load waits while a start
waits for the loader.

A start that misses while the loader is busy with a load that has a bank waits
for it to end. A start whose kernel a prefetch is loading into a bank waits for
that load too, and launches from the bank once it turns pending. A commit of
the kernel before that launch empties the bank, and the start loads again with
the new descriptor. The bank of a prefetch's load turns pending at the
end, and the bank of a start's load starts running.

A tag turns pending or running only after the last fill write of its load has
been written into the slices' SRAMs, so the first read of a new kernel never
meets a write.

Loader and AXI
~~~~~~~~~~~~~~

A load reads contexts 0 to II-1 as 16-beat INCR bursts of 16-byte beats
(``arlen`` 15, ``arsize`` 4, ``arburst`` 1), two bursts per context, in address
order, on ID ``CTRL.axi_id``. At most four bursts are outstanding, and a burst's
address is sent only when the fill FIFO has room for all of its data.
``axi_rready`` is high whenever the core is out of reset. A beat is in error
when ``axi_rresp`` is not 0, ``axi_rid`` differs from the ID sent, or
``axi_rlast`` is wrong for its place in the burst.

With the bench's memory (first beat 32 cycles after the address handshake, then
one beat per cycle), a 64-context load takes at most 2,100 cycles from the
acceptance of its prefetch to the tag turning pending, and under 2,100 is met
with the loader idle at acceptance.

On an error the load presents no new address and asks for no bank after the
edge at which the failing beat is accepted. An address presented at that edge,
or already presented, is held until accepted, as AXI requires, and drained like
the others. A load whose failing beat is accepted before its tag turns at the
end ends failed, and its tag turns failed, with its kernel number, at the
second edge after that beat. During a load, until its tag turns, a beat that
arrives with no burst outstanding is also an error. At other times such a beat
is ignored. Every beat still outstanding is accepted and dropped, and the FIFO
is emptied, before the next load sends its first address. A start waiting on
the load ends with status 2 (``ERROR`` records the kernel number).

Slice behaviour
~~~~~~~~~~~~~~~

The slice has no state beyond its banks and pipeline registers. Its issue bus
(``issue_valid``, ``issue_bank``, ``issue_index``, ``issue_stage_mask``,
``issue_rrb``) sampled at edge m is read from bank ``issue_bank`` at index
``issue_index``, gated and offset, and appears at ``cfg_word`` and
``cfg_valid`` after edge m+3. With ``issue_valid`` low the banks are not read,
``cfg_valid`` is low after edge m+3 and ``cfg_word`` keeps its last value. Its
fill bus sampled at edge m is written into bank ``fill_bank``, part
``fill_part``, index ``fill_index`` at edge m+1. If that SRAM is also read at
edge m+1, the read wins and the write is dropped; the top never lets this
happen, and an assertion in the slice reports it. ``ldst_in`` sampled at edge m
is at ``ldst_out`` after edge m+1. The slice registers ``rst_n`` at its east
edge and resets from that register: ``cfg_valid`` and the five enables of every
FU word at ``cfg_word`` are 0 from the second edge after ``rst_n`` is sampled
low.

========================  ====  =====  =====  ================================
slice port                dir   width  edge   note
========================  ====  =====  =====  ================================
``clk``                   in    1      east
``rst_n``                 in    1      east   synchronous, from the top
``issue_valid``           in    1      east
``issue_bank``            in    2      east
``issue_index``           in    6      east
``issue_stage_mask``      in    16     east
``issue_rrb``             in    3      east
``fill_valid``            in    1      east
``fill_bank``             in    2      east
``fill_index``            in    6      east
``fill_part``             in    2      east
``fill_data``             in    256    east
``cfg_word``              out   1024   south  part ``j`` under SRAM column ``j``
``cfg_valid``             out   1      south
``ldst_in``               in    256    north  M5, over the SRAM columns
``ldst_out``              out   256    south  M5, under the SRAM columns
``scan_en``               in    1      east
``scan_in``               in    4      east
``scan_out``              out   4      east
========================  ====  =====  =====  ================================

APB registers
-------------

APB accesses are 32 bits wide. Registers in the APB domain answer with
``apb_pready`` high in the first access cycle. Registers in the core domain are
reached through one request and acknowledge crossing, and ``apb_pready`` stays
low until the core side answers. With the core running at its clock (about
ten ``clk`` cycles to an ``apb_clk`` cycle), it answers in the fourth access
cycle. An access whose setup cycle directly follows another core
register access answers in the fifth, because the acknowledge of the earlier
access must be seen low first. With a slower ``clk`` a core register answers
later, after a number of access cycles that is not specified. An access to an
address that is not in the map completes at once with ``apb_pslverr`` high and
no effect.

============  ========  ========  ====  ====================================================
address       name      domain    type  contents
============  ========  ========  ====  ====================================================
0x000 + 8d    DESC_LO   APB/core  RW    write: staging register (APB); read: descriptor
                                        d [31:0] (core)
0x004 + 8d    DESC_HI   core      RW    write: commit; read: descriptor d [63:32]
0x800         CTRL      core      RW    [3:0] ``axi_id``
0x804         STATUS    core      RO    [0] kernel running, [1] loader busy,
                                        [2] command register full
0x808         ERROR     core      W1C   [0] load error, [1] abort, [2] invalid descriptor,
                                        [3] exit lost to an abort (release 1.1),
                                        [15:8] kernel of the last load error,
                                        [19:16] last abort status
0x810 + 4b    TAG_b     core      RO    [7:0] kernel, [10:8] state, [11] stale,
                                        [17:12] II-1, [21:18] stages-1, [25:22] exit stage
0x820         KERNELS   core      RO    kernels ended (any status), wraps at 2^32
0x824         CONTEXTS  core      RO    contexts issued, wraps at 2^32
0x828         LOADS     core      RO    loads completed without error, wraps at 2^32
0x830         STAGE     APB       RO    the staging register
============  ========  ========  ====  ====================================================

``d`` is 0 to 255 and ``b`` is 0 to ``HELM_BANKS``-1; TAG addresses of absent
banks are not in the map. Reset values are 0. A write to a read-only register
completes without error and has no effect (for a core register it still
crosses). Bits not listed read 0.

- ``STATUS[0]`` is high from the cycle a start is taken to its done pulse,
  whose cycle counts. ``STATUS[1]`` is high while the loader holds a job,
  drains, or has a job waiting to begin, which includes the cycle in which the
  controller hands a waiting start's job to the loader. A prefetch still in the
  command register shows in ``STATUS[2]``, not ``STATUS[1]``.
- ``ERROR[0]`` and ``ERROR[15:8]`` are set by every load that ends on an AXI
  error, from a start or a prefetch, with or without a bank, at the third edge
  after the failing beat is accepted. ``ERROR[2]`` is set by every descriptor
  read that finds ``valid`` low, at the second edge after the read. The done
  pulse of a start waiting on that load rises at the same edge. A start that
  ends at once on a failed tag sets nothing again. A write of 1 clears bits 0
  to 3; the kernel and status fields hold, and an event in the same cycle as
  the clear wins.
- ``ERROR[3]`` (release 1.1) records an exit that an abort took away. It is
  1 after every edge m at which the running kernel accepts an exit
  (``array_exit`` high while an exit is accepted) and accepts a nonzero
  ``array_status`` too, so that the status wins as the table of simultaneous
  events below says. The bit is thus taken at edge m itself, one edge before
  ``ERROR[1]``, which is set from the registered abort. The clear takes effect at the edge at
  which the core makes the write, and an event at that edge leaves the bit set.
  A read returns the bit as it stands before the edge at which the core takes
  the read's data, like bits 0 to 2. Release 1.0 reads it as 0.
- ``CONTEXTS`` counts each context at the second edge after it enters the
  issue register.
- ``TAG_b`` shows the exit stage as clamped. A tag emptied by a commit keeps
  its kernel number and shows stale 1 until a new load takes the bank.
- ``axi_arid`` is taken from ``CTRL`` when a load begins, so a ``CTRL`` write
  during a load applies to the next one.

Requests in the same cycle
~~~~~~~~~~~~~~~~~~~~~~~~~~

==========================================  ====================================================
requests                                    outcome
==========================================  ====================================================
fill write and read on one slice SRAM       the read wins and the write is dropped; the top
                                            never issues both
start of a kernel and commit of its         the start runs on the tag's copy, and the bank
descriptor in one cycle                     empties when the kernel ends
prefetch that makes a tag pending, and a    the commit wins and the tag empties
commit of that kernel, in one cycle
loader choosing a bank, and a command       the loader wins; the command sees that bank as
looking at it, in one cycle                 taken in that cycle
loader and APB on the descriptor table      the loader wins and APB waits
start during a load of another kernel       the start waits for the loader, then loads
start during a prefetch's load of its       the start is taken and launches from the bank
own kernel                                  once it turns pending
a command's take and a loader event at one  the take sees the state before the edge
edge (a beat, a completion, the end of a
drain, a tag turning failed)
prefetch with no bank free                  accepted; it waits in the loader for a bank
prefetch while such a prefetch waits        accepted and dropped
a start's abandon of a bankless prefetch,   the abandon wins and ``ERROR`` records nothing;
and that prefetch's failing beat accepted   a failing beat accepted one edge earlier ends the
at one edge                                 prefetch failed and is recorded
a commit of a kernel and the end of its     the commit wins: the tag empties with stale 1, a
load, at one edge                           start waiting on the load loads again, and
                                            ``LOADS`` counts the ended load
exit and nonzero status at one edge         the status wins and the kernel aborts
==========================================  ====================================================

Descriptor writes
~~~~~~~~~~~~~~~~~

A write to any ``DESC_LO`` address only loads the staging register, in the APB
domain, and completes at once. A write to ``DESC_HI`` of descriptor d crosses
to the core and commits ``{pwdata, staging}`` to descriptor d in one SRAM
write, so no reader ever sees half a descriptor. Reads of ``DESC_LO`` and
``DESC_HI`` return the committed descriptor, never the staging register.

A commit of descriptor d makes every tag that holds kernel d stale:

- a loaded, pending or failed tag becomes empty;
- a loading tag's load is abandoned, drained as after an error, and its tag
  becomes empty; a start waiting on it asks for a new load, which reads the new
  descriptor;
- a running tag keeps running on its own copy and becomes empty at the end, so
  the next start of d loads again.

A bankless prefetch of d in the loader is abandoned. When a failing beat and a
commit of the loading kernel come within two edges of each other, ``ERROR`` may
or may not record the failure, and a waiting start may end with status 2 or
load again.

Descriptor table port
~~~~~~~~~~~~~~~~~~~~~

The loader and APB share the table's single port. The loader wins a cycle in
which both ask, and APB waits. A load reads the descriptor in one cycle, so it
sees either the whole old or the whole new descriptor, and a commit that comes
after the loader's read makes that load stale as above. A read that found
``valid`` low still sets ``ERROR[2]``. A start waiting on it asks for a new load
if the commit comes at the edge after the read, and a later commit finds the
start ended with status 3.

Resets
------

Each domain's reset is asserted asynchronously and released two edges of its
own clock after its pin rises, by a synchronizer. With ``test_mode`` high the
synchronizers are bypassed and the pins drive the flops behind them directly.
Except in those synchronizers, all flops reset synchronously, and every clock
gate is open while its domain is in reset.

A synchronizer's output can fall at any moment, so it must never reach the
synchronous resets of many flops, which would see its fall at different edges.
It enters exactly one ordinary flop, and every flop behind that one is fed by
it alone, so that the reset is fanned out only by flops timed to the clock. In
the core domain the second stage is the top's own reset register and each
slice's east-edge register, so the slices and the top leave reset together. In
the APB domain the second stage is the APB side's reset register, and the core
reset as the APB side sees it passes two flops as well. The project's reset
pipeline check proves this on the synthesized netlists.

Core reset alone (``rst_n`` low, APB running):

- every core register returns to reset: no kernel runs, every tag is empty,
  the loader is idle, ``CTRL``, ``ERROR`` and the counters are 0;
- ``cfg_valid``, ``vliw_array_mode``, ``vliw_done_valid``,
  ``vliw_cmd_ready``, ``axi_arvalid`` and ``axi_rready`` are low from the third
  edge after ``rst_n`` falls until the core is out of reset, and the slices'
  enables at ``cfg_word`` are 0. While the core is in reset the other bits of
  ``cfg_word`` are free. ``rst_n`` must be low for at least one core
  cycle. A pulse shorter than three cycles still resets the core, since the
  synchronizer holds it until two edges after the pin rises;
- the descriptor table keeps its contents;
- the APB side sees the core reset through its own synchronizer and two more
  flops, so it sees the reset begin up to 2 ``apb_clk`` edges after ``rst_n``
  falls and end 4 edges after ``rst_n`` rises. An APB access to a core
  register that finds the core in reset waits for it, and so does one whose
  request is out when the APB side sees the reset: the request is withdrawn
  and raised again once the core is seen out of reset and its acknowledge low.
  Where the APB side sees the acknowledge and the core in reset at one edge,
  the reset wins, and an acknowledge seen while the access waits only delays
  the new request; the access completes only on an acknowledge of the raised
  request.
  While it waits, the APB side counts the ``apb_clk`` edges at which it sees
  the core in reset, from 0 each time the access starts to wait. An edge at
  which it sees the core up but the acknowledge of a withdrawn request still
  high neither counts nor restarts the count. At the 5th counted edge the
  access ends, at the next edge, with ``apb_pslverr`` high, so no access
  hangs. The count restarts at each withdrawal, so a train of short resets can
  keep an access waiting for as long as it lasts. A withdrawn request that the
  core had already taken is made again, so such a write can take effect twice
  (a ``DESC_HI`` write commits the same descriptor again, and a write of 1 to
  ``ERROR`` clears again). A ``DESC_HI`` write that had already crossed when
  the reset was asserted and then ends with the error may or may not take
  effect, and any other access that ends with the error has no effect. A core
  reset leaves the core's read data unchanged, so a read that the APB side
  completes before it sees the core in reset returns the value read before the
  reset, wherever ``rst_n`` falls in the ``apb_clk`` period. A read still
  waiting when the APB side sees the reset is made again once the core is up
  and returns the register's value then. After its reset the core side takes
  no request until the APB side's request has been seen low;
- APB-domain registers and ``DESC_LO`` writes work as usual;
- the AXI interconnect is reset with the core, so no beat of an earlier load
  arrives afterwards.

The core's reset register releases at the 4th core edge after ``rst_n``
rises, and ``vliw_cmd_ready`` rises at the 5th, or one edge later where the
synchronizer takes one more. A command accepted in the first cycle in which
``vliw_cmd_ready`` is high is handled as at any other time. An APB access to a
core register begun once ``vliw_cmd_ready`` has risen completes normally,
however short the reset was and wherever it fell in the ``apb_clk`` period. In
``apb_clk`` edges, so does every access whose setup is sampled after ``rst_n``
rises: its request is raised, or raised again, once the APB side sees the core
out of reset.

==================================  ============================================
after ``rst_n`` rises               counted in edges of each clock
==================================  ============================================
``vliw_cmd_ready`` rises            the 5th core edge, or the 6th
APB side sees the core up           after the 4th ``apb_clk`` edge, or the 5th
APB side raises a request           the 5th ``apb_clk`` edge, or the 6th, for an
                                    access set up at the 1st to the 5th edge
``apb_pready`` of such an access    by the 10th ``apb_clk`` edge, or the 11th;
                                    it never ends with the error
==================================  ============================================

These figures hold for ``clk`` running from before ``rst_n`` rises with a
period of at most 0.14 times that of ``apb_clk`` (700 MHz with ``apb_clk`` at
100 MHz; A0 and B0 run at about 0.10 times). The core answers a request at
the 4th core edge after it rises, or up to the 7th for a descriptor read that
waits a cycle for the table port and a synchronizer that takes one more edge,
and the answer must be on its way before the APB side can withdraw the request,
one ``apb_clk`` period after raising it. Otherwise the acknowledge of a request
that the core took just before the withdrawal can come after the APB side has
raised the request again, and an access can complete with the data of the one
before it. With ``clk`` stopped while ``rst_n`` is low, an access can also
reach the core in reset and wait for an acknowledge that does not come, where
release 1.2 ended it with the error. The block supports core-register
accesses across a core reset only at its own clocks.

Releases up to 1.2 ended an access with the error when the APB side saw the
core reset while the request was out. After a reset of one to three core
cycles that fell between two ``apb_clk`` edges, the APB side saw the reset only
after the core had left it, so an access begun right after ``vliw_cmd_ready``
rose, with its setup sampled at the first or second ``apb_clk`` edge after
``rst_n`` rose, could end with the error (review row R26).

APB reset alone (``apb_rst_n`` low, core running):

- the APB side acts on the reset at the third ``apb_clk`` edge after
  ``apb_rst_n`` falls. From then the staging register and the APB side of the
  crossing are in reset, and ``apb_pready`` is low until the domain is out of
  reset, 4 edges after ``apb_rst_n`` rises. An access that completes before
  that edge takes effect, and the reset then clears the staging register. One
  still open at that edge waits with ``apb_pready`` low and completes normally
  once the domain is out of reset;
- kernels, loads and core registers are not affected. A ``DESC_HI`` write
  under way is made again once the domain is out of reset and commits
  ``{pwdata, 0}``, having perhaps committed ``{pwdata, staging}`` before, so
  software writes ``DESC_LO`` and then ``DESC_HI`` again after an APB reset;
- the first access after the reset ends completes normally.

Scan
----

``scan_en`` and ``test_mode`` are high in shift. Each chain stays inside one
clock domain: chains 0 to 17 on ``clk`` and chain 18 on ``apb_clk``. The
synchronizers' flops are not on any chain. The chains invert, because the kit's
scan flop has only an inverted output; a test pattern tool reads the inversion
from the chain order file of each level.
