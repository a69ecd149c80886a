Design review
=============

The plan was reviewed against the requirements before any design work, by
reviewers who had no part in it and were given only the requirements and the
plan. Each row is a fault they could show with a concrete case. The plan was
fixed before the RTL was written, and every row names the test or run that
covers it. Run names are the testbench's plusargs (``+test=NAME``) or the
records in runs/.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 25

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - A spare transport register in the middle channel reaches only quadrants
       0 and 1, so one 4,096-bit word mixes contexts c and c+1, and the
       latency the kernels are scheduled for moves from 4 to 5.
     - serious
     - The latency from the issue register to the south pins is exactly 4 in
       every quadrant. There is no spare register, so the hop to slice 0 must
       close in one cycle at B0.
     - Testbench check that all four quadrants carry the same context in
       every cycle (every run). Placed slack of the hop to slice 0 at the slow
       corner: +275.2 ps at A0 and +234.3 ps at B0 (run P3).
   * - R2
     - The mask empties at cycle N+1 and the front end gets the array back at
       N+2, while the last epilog contexts reach ``cfg_word`` at N+2 to N+4,
       so VLIW bundles and epilog operations share the top row.
     - serious
     - A 4-deep copy of the issue valid in the top. Done and array mode low
       follow the last context out of the slices.
     - Testbench handback check, every cycle of every run.
   * - R3
     - An exit still high from the kernel that just ended, or a sticky status,
       ends the next kernel before any of its contexts reach the array.
     - serious
     - Exit and status are accepted only while ``cfg_valid`` is high for the
       running kernel, from a flop-based qualifier folded into the
       precomputed next states.
     - ``+test=abort`` (exit and status held high across a kernel switch).
   * - R4
     - With prefetch K1 then start K0 as the usual pattern, prefetch K2 can
       evict K1 before it runs, so every switch waits for two loads. With one
       bank every prefetch evicts the kernel about to run.
     - serious
     - A pending state in the tag. A load never takes a running or pending
       bank, a prefetch without a bank waits in the loader, and only a start
       may take a pending bank.
     - ``+test=prefetch`` and the workload's ``context_rate_pct`` and
       ``kernel_load_cycles``; the whole bench at one and three banks
       (scripts/bench_banks.sh, in CI), where one bank shows a gap of 2,036
       cycles between kernels against 6 at two banks.
   * - R5
     - A tag turns valid when the last part leaves the fill buffer, two
       register stages before the slice's SRAM. A start in the next cycle
       reads that SRAM on the same edge and the part is lost.
     - minor
     - The tag turns pending or running only after the last fill write has
       been written into the slice's SRAM.
     - Slice assertion that a read and a fill write never meet on one SRAM,
       in every run; ``+test=workload`` measures the load time by starting a
       kernel at the earliest cycle that still gives the start latency of 6.
   * - R6
     - Every start reads the single-port descriptor table after the loader's
       read of the preceding prefetch, so each kernel loses two cycles and the
       rate figure falls below 100. The figure had no defined denominator.
     - minor
     - Loop parameters are copied into the bank tag at load time and a
       resident start uses them. The rate counts from each kernel's first
       context at the pins to its last.
     - Workload run: ``context_rate_pct`` and the start latency of 6.
   * - R7
     - Burst 0 of a load returns DECERR. The tag stays invalid, the waiting
       start never gets done and the front end hangs, and up to 63 beats of
       the failed load arrive later and shift the next load's contexts.
     - serious
     - A failed load marks its tag failed with the kernel number, a waiting
       start ends at once with status 2, and every outstanding beat is
       drained before the next load's data is used.
     - ``+test=axi_error`` (error on the first, a middle and the last burst,
       for a start and for a prefetch).
   * - R8
     - The descriptor SRAM has no write mask, so a 32-bit APB write is a
       read-modify-write. A prefetch between the two halves of a rewrite
       reads a new base with the old II, and the loader and controller read
       the descriptor at different times.
     - serious
     - The low word waits in a staging register and the high word commits all
       64 bits in one write. A commit makes that kernel's tags stale and
       abandons its load, and a start uses the parameters stored in its tag.
     - ``+test=rewrite`` (rewrite while resident, loading and running, and
       with a bankless prefetch).
   * - R9
     - With synchronous resets the clock gates are closed after the first
       reset edge, so gated registers keep their power-up state and
       ``cfg_valid`` is unknown after reset.
     - serious
     - Every clock gate is open while its domain is in reset.
     - Four-state simulation after reset (simulator, project script) and
       ``+test=resets``.
   * - R10
     - An APB write has crossed and changed the SRAM when the core reset is
       asserted. The master gets PSLVERR although the write took effect, and
       a short reset can let the core repeat it.
     - minor
     - Such a write may or may not take effect, and after its reset the core
       side waits for the request to drop before it accepts another.
     - ``+test=resets`` (core reset during a descriptor commit).
   * - R11
     - II 2, four stages, exit stage 2, mask 1111, exit at context 1 so the
       next context wraps. Clearing before the shift leaves 1100, and the
       iteration that was in stage 1 runs stages 2 and 3, stores included.
     - minor
     - On a wrap the shift comes first and the clear covers the exit stage
       itself.
     - ``+test=exits`` (an exit at every context index for II 1, 2 and 64).
   * - R12
     - Slice 0 took its synchronous reset from the top's synchronizer over the
       900 um hop and fanned it out to about 2,900 flops in the same cycle,
       about 1,046 ps at the slow corner, which misses B0 with no legal ECO.
     - serious
     - Each slice registers ``rst_n`` at its east edge and distributes it in
       the next cycle.
     - Reset paths in timing at both levels: met in the slice's sign-off
       (run P4) and in the top's placed timing (run P3).
   * - R13
     - Slice 0's clock crosses 870 um of M6 whose wire delay does not scale
       with the corner, against the top's own flops which do. Balanced at the
       fast corner, the top's flops end up about 200 ps late at the slow one.
     - serious
     - The top is balanced at the slow corner against the slices' slow views,
       the fast corner's offset goes into the buses' hold budget, and the
       trunk has a double-width rule.
     - Flat timing across the levels at both corners (scripts/flat_timing.tcl):
       setup +64.8 ps at the slow corner and hold +8.6 ps at the fast one
       (run P8). Run P6's hold misses came from a port reference that the
       flat script took from the slices' registers.
   * - R14
     - Port registers must lie within 5% of the period of their mean, 52.9 ps
       at A0 and 50.9 ps at B0. A0 can pass at 52 ps and the ECO cannot
       rebuild the tree for B0.
     - minor
     - A0's trees are held to 50.9 ps by the project's own skew check.
     - The project's skew check at both corners: the slice's port registers
       lie within -13.3 and +13.2 ps of their mean at the slow corner and -7.4
       and +9.3 ps at the fast one, the top's within -9.5 and +15.7 ps (run
       P8).
   * - R15
     - The sign-off analysis adds the locked SRAM power to each SRAM's own
       Liberty power (about 2.7 mW at this clock), so each slice SRAM counts
       about 5.7 mW, and the top's 2 mW cannot be represented as stated.
     - minor
     - The locked figures stay as the requirement states them, and the grid
       is sized for the larger totals. doc/plan.rst states the difference.
     - The sign-off drop analysis at each level: 0.51% in the slice and 1.05%
       at the top (run P8, limit 1.5% each).
   * - R16
     - A slice ``clk`` pin on the centre line lands over column 2's SRAM,
       which blocks M1 to M4, and ``ldst_in`` pins above the channels cannot
       reach M5 over the SRAMs because M5 runs only north and south.
     - minor
     - ``clk`` is on the east edge, and ``ldst_in`` and ``ldst_out`` sit on M5
       above and below the SRAM columns.
     - The CI floorplan check of pin sides and layers.

Second review
-------------

A second reading of the plan against the requirements raised six more cases
(R17 to R22). Each now has a directed test or a check, run on the design as it
stood. Three showed real faults, which were fixed at their cause in the
specification, the reference model and the RTL. The other three were already
settled by the specification, and their tests pass unchanged.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 25

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R17
     - The exit of an iteration comes back a round trip after its context was
       issued. With II 1, eight stages and the exit in stage 1, the iteration
       is in stage 7 by then, and clearing only up to the exit stage lets the
       five iterations behind it run on, stores included.
     - serious
     - Fixed. The exit stage is the exit operation's own stage. The controller
       counts the wraps of the six transitions since the exiting context and
       clears every stage below the iteration's position, or the whole mask
       once it has passed the last stage. The two masks are formed from flops
       a cycle ahead, so ``array_exit`` still drives only a select.
     - the ``exits`` run's last part (exits returned by an array model from the iteration in the
       exit stage, at II 1, 2, 3 and 64, one past the last stage), with a model
       check that no younger iteration survives an exit. The RTL before the
       fix fails it at the first kernel.
   * - R18
     - A start that misses behind a bankless prefetch whose contexts fill the
       FIFO, with every bank pending, deadlocks the loader.
     - serious
     - Already handled: such a start abandons the bankless prefetch of another
       kernel, as the specification states.
     - the ``exits`` run's last part (every bank pending, a full FIFO, then a start that misses)
       and ``prefetch``.
   * - R19
     - A commit of a kernel whose bankless prefetch waits in the loader lets
       the old contexts reach a bank. A commit while a start waits for its
       load leaves that start without a done pulse.
     - serious
     - Already handled: the commit abandons a bankless prefetch of the same
       kernel, and a start waiting on an abandoned load asks for a new one.
     - the ``exits`` run's last part (both commits, with the next start checked against the new
       descriptor) and ``rewrite``.
   * - R20
     - A core reset of a few cycles during an APB access that waits for its
       acknowledge is missed by the APB side, and the bus hangs.
     - serious
     - Already handled: the core reset enters the APB domain through a
       synchronizer that asserts asynchronously and holds until two APB edges
       after release, so every pulse is seen and the access ends with
       PSLVERR.
     - ``resets`` (core resets of two and three cycles at three points of an
       access that waits for its acknowledge).
   * - R21
     - The handback leaves before the last context's ``array_status`` can
       arrive, so a fault on the final store is reported as success.
     - serious
     - Fixed. Exit and status are sampled one cycle after a context leaves
       ``cfg_word``, when the array executes it. Status is taken from every
       executed context, the last included, and the done pulse and the fall
       of ``vliw_array_mode`` wait for it. The kernel gap grows from 6 to 7
       cycles.
     - the ``exits`` run's last part (a status from the kernel's last context only, which must
       abort it) and ``abort``.
   * - R22
     - The synchronizer's asynchronous assertion reaches the synchronous
       resets of many flops, which can see it at different edges and corrupt
       a descriptor write.
     - serious
     - Fixed. Each synchronizer output enters one ordinary flop, and only a
       second flop fans the reset out: the top's reset register and each
       slice's east-edge register in the core domain, the APB side's reset
       register and its view of the core reset in the APB domain. Resets
       reach the outputs one edge later, and the APB domain leaves reset two
       edges later.
     - The reset pipeline check on the synthesized netlists (make
       checks-reset-pipeline), which fails the netlist before the fix at all
       three synchronizers.

Mutation survivors
------------------

The mutation check left survivors at both levels that the bench did not catch
(run P8, sections Sign-off and Open and unchecked). Each row below is one of
them, read against the RTL.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 25

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R23
     - The top's mutant 105 holds ``core_up`` low in the APB side's idle
       decision (rtl/helm_apb_side.v, line 110). The sign-off report files it
       under ``down_cycles``, but the same condition also picks the next state
       and the request. Every core register access then waits one cycle in
       the pending state and answers an ``apb_clk`` cycle late. No test
       measured that latency, which the specification gave only as about 6
       cycles.
     - minor
     - The clear of ``down_cycles`` on entry to the pending state is needed,
       because a count left by an earlier wait would cut the next one short.
       Its reset load is never read, since every entry to the pending state
       clears the counter, so it served no function and was removed from the
       RTL (commit 661a803). The specification now gives the latency exactly
       (fourth access cycle, fifth right after another core register access,
       at the specified clock ratio).
     - ``apb`` (crossing latency part), which the mutant fails with 5 access
       cycles. The top's mutant check now catches it, and the control draw
       goes from 19 to 20 of 20.
   * - R24
     - A slice part's read clock gate held open (the top's mutant 7 at slice 1
       part 1, and the slice's mutant 23, where ``in_reset`` is stuck high in
       the gate's enable) clocks that read register in every cycle. The word
       register takes it only after a read or in reset, so at the pins the
       change shows only in the data bits of ``cfg_word`` in the first cycle
       of a core reset, which the specification leaves open. It costs power
       alone, and no test saw it.
     - minor
     - None in the RTL. The sign-off's bench may not reach inside the design
       (its design check refuses a ``bind`` into the clock gate cell), so
       both mutants remain survivors, within the bars. The project's clock
       gate check binds a watcher into every module with a clock gate and
       runs the bench's twelve runs with it. A gated clock must not rise at
       an edge whose enable, taken from the module's own signals, was low
       with the domain out of reset and ``scan_en`` low, and every one of the
       42 groups must be seen closed.
     - ``make checks-clock-gates``. With the read gates forced open it fails
       every run on the 16 read groups, and with every other gate forced
       open on the remaining 26.

Release 1.1
-----------

Release 1.0 is frozen. Release 1.1 changes the top's function in one place,
by a metal-only ECO. The RTL, reference model and testbench of release 1.0
stay as they are, and the change is kept as patches in eco/helm_cfg_eco that
make applies to a copy (``make eco-function``). Its function checks run from
signoff/helm_cfg_eco.toml. The sign-off allows a bench twelve runs, so to make
room for ``exit_lost`` the patched top runs ``exits`` and then ``abort`` in one
simulation (``+test=exits,abort``).

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 25

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R25
     - An exit and a nonzero ``array_status`` arrive at one accepted edge.
       The status wins and the kernel aborts, as the specification requires,
       but the exit is lost and nothing records it. ``ERROR`` shows only the
       abort.
     - minor
     - ``ERROR[3]`` is added by a metal-only ECO in release 1.1, and in the
       RTL from release 1.2. It is set at
       the edge itself, one edge before ``ERROR[1]``, is cleared by a write
       of 1 unless a new event comes at the clear's edge, and is 0 after a
       core reset.
     - ``+test=exit_lost`` (the set, reads and a clear timed to the edge
       before, at and after the event, an exit alone, an abort alone, exit
       and status one edge apart, and a core reset). A testbench assertion
       checks on every ``ERROR`` read that the bit never rises without a lost
       exit, and the random runs lose exits too. The release 1.0 RTL fails
       the test at its first read. The mutant check of the patched top
       catches 28 of 30 and 20 of 20, with the same two survivors as
       release 1.0. None of its draw falls on the new logic, so each of its
       operators, its reset and its read bit were also mutated one at a
       time, and all 17 mutants failed ``+test=exit_lost`` (runs not kept in
       the repository). From release 1.2 the bit is in the RTL, and 14 of
       these mutants are the top's own sign-off faults (tests/faults), each
       caught by the locked bench in every sign-off run. A fifteenth, the
       raw ``array_status`` in place of ``take_abort``, is equivalent, since
       ``accept_exit`` is never high without ``accept`` (an induction proof
       on the loop controller).
   * - R26
     - A core reset of one to three cycles that begins just after an
       ``apb_clk`` edge, then an APB access to a core register begun right
       after ``vliw_cmd_ready`` rises again. The APB side sees the reset
       late, and the access ends with ``apb_pslverr`` high, although the
       specification said that an access begun once ``vliw_cmd_ready`` has
       risen completes normally. Seen in a probe simulation of release 1.1's
       bench, and present in release 1.0's RTL too.
     - minor
     - Fixed in release 1.3: the APB side withdraws a request
       that a core reset overtakes and raises it again once the core is seen
       up (R27 to R29 give the forms that were dropped). The specification
       states what such an access does, and ``vliw_cmd_ready`` keeps its
       timing.
     - ``+test=reset_ready`` in the run ``reset_ready,reset_read,resets`` (accesses in
       the first three core cycles after ``vliw_cmd_ready`` rises after
       resets of 1 to 8 cycles at 20 phases, accesses set up at each of the
       first seven ``apb_clk`` edges, second resets, accesses in flight), and
       the fault ``r26_release_rtl`` (release 1.2's APB side), which the
       bench catches with the R26 case's ``apb_pslverr`` in every sign-off
       run; runs P18 (metal-only form) and P19

Review of release 1.3's change
------------------------------

The fix of R26 changes how the APB side and the core hand over a core reset,
so the changed plan went to review as a new architecture item, three times,
each time to a reviewer given only the requirements, the plan and the
interface specification. The first two forms made the core wait for the APB
side. Both reviews found majors in them, and the third form, in which the APB
side waits, is the one built. The rows below are the findings that changed the
design or the specification; the first two forms' other findings are moot
with them.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 25

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R27
     - First form: the core synchronizes ``u_apb.core_up`` and holds
       ``vliw_cmd_ready`` low until it has seen it low and then high. A second
       reset of one cycle, begun just after ``core_seen`` has risen for the
       first, makes ``core_up`` high for one ``apb_clk`` cycle while the APB
       side is already in the new reset. The core takes that cycle for the
       end, ``vliw_cmd_ready`` rises and falls, and an access begun after the
       rise ends with the error.
     - major
     - The source was moved to ``core_seen``, whose low time spans every
       reset that overlaps it (second form), and then the form was dropped
       for R28.
     - Second reset swept across that window in ``+test=reset_ready`` on the
       built form; the first form's bench and its ten faults (run P18,
       attempt A) are not kept
   * - R28
     - First and second forms: the core must see the APB side's view low
       after its own reset. With ``clk`` stopped while ``rst_n`` is low, or
       slower than about 2.5 times ``apb_clk`` as ``rst_n`` rises (a reset
       after scan at the 100 MHz shift clock is one), the view has gone low
       and high again before the core runs, and ``vliw_cmd_ready`` never rises
       until the next core reset. Release 1.2 accepted those sequences.
     - major
     - Form dropped: the APB side waits instead (third form), which adds no
       clock condition for commands and leaves ``vliw_cmd_ready`` as it was.
       With ``clk`` slow or stopped at the rise of ``rst_n``, an access can
       still reach the core in reset and wait for an acknowledge that does not
       come (R33); the specification
       now says so, with the bound that R32 derives.
     - Specification, section Resets; the bench does not slow ``clk``
   * - R29
     - Second form, at ``clk`` of 250 MHz: access A, sampled at the second
       ``apb_clk`` edge, ends with the error while its request is out; the
       core answers it late, and access B, raised after ``vliw_cmd_ready``
       rose, completes with A's acknowledge and data.
     - major
     - The third form never ends an access while its request is out: it
       withdraws the request and waits in ``PEND`` for the acknowledge to be
       seen low before raising it again, for the same access with its address
       and data held, so a late acknowledge belongs to that access.
     - ``+test=reset_ready`` (every access checks its data; the fault
       ``r26_pend_no_ack_wait`` raises the request without waiting and is
       caught)
   * - R30
     - Third form: in ``PEND`` an edge with ``core_up`` high and the
       withdrawn request's acknowledge still high neither counts nor clears
       the count of reset edges, so after a one-edge "up" a second reset of
       10 to 24 cycles ends the access after fewer than five low edges in a
       row, at a phase-dependent edge. Release 1.2's ``PEND`` counted the
       same way.
     - minor
     - No change: the access still ends with the error during a real reset,
       and a clean count would open the metal change again. The
       specification states the count exactly.
     - The model predicts the count; second resets of 10 to 24 cycles in
       ``+test=reset_ready`` (2,160 cases), and the fault
       ``r26_pend_count_cleared``, a count that restarts whenever the core is
       seen up, which they catch
   * - R31
     - A read whose acknowledge the APB side takes just as ``rst_n`` falls
       completes normally but returns 0, because the core reset clears the
       read data first, ``DESC_HI`` reads included. Release 1.2 did the same.
     - minor
     - Fixed. The core's read data (``u_regs.core_rdata``) is kept out of the
       core reset, so such a read returns the value from before the reset.
     - ``+test=reset_read``, which sweeps the fall of ``rst_n`` across the
       ``apb_clk`` period during such a read, and the fault
       ``rdata_core_reset``
   * - R32
     - Third form, ``clk`` at half the ``apb_clk`` period: read A is raised at
       the first ``apb_clk`` edge after a one-cycle reset; the core takes it,
       the APB side withdraws it, sees the acknowledge still low when it
       raises A again, then completes A on the first take's late acknowledge.
       The core takes A again after A has ended, and the next read gets A's
       data, and so on.
     - major
     - No change of design: at A0 and B0 the core answers within 7 core
       edges, well inside the ``apb_clk`` period in which the APB side could
       withdraw the request. The specification now gives the clock condition
       that this needs, a ``clk`` period of at most 0.14 times ``apb_clk``'s,
       in place of 0.75, and says what happens beyond it.
     - ``make checks-reset-clock`` runs the bench's reset tests with ``clk``
       at ten periods from 1.017 to 2.998 ns (up to 0.30 times ``apb_clk``'s),
       where all pass, and at 4.998 ns, where 330 ``reset_ready`` cases fail
       and reads return other data, as this row says (run P20 record)
   * - R33
     - Third form, ``clk`` stopped during a short reset with an access's
       request out: the core never sees the withdrawal, finds the request
       high when ``clk`` restarts and takes nothing, and the access waits in
       the request state, where no count runs. Release 1.2 ended it with the
       error.
     - minor
     - No change; the specification states it under the clock condition.
     - Not simulated
   * - R34
     - Third form: a train of short core resets keeps an access waiting, each
       withdrawal restarting the count, and the core can make one write many
       times.
     - note
     - No change; the specification states that the count restarts at each
       withdrawal.
     - Not simulated

Further faults
--------------

Four more faults were fixed at their cause, three in the RTL and the
specification and one in the build rule of the sign-off.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 25

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R35
     - A start's bank choice in the cycle after a prefetch of a loaded kernel
       is taken passed over that bank and evicted a pending bank of another
       kernel. With two banks, kernel a loaded in bank 0 and b pending in
       bank 1, the start of c chose bank 1.
     - major
     - Fixed. The pending mark counts in the choice from the edge at which
       the prefetch is taken.
     - ``+test=pend_choice`` and the fault ``pend_mark_gap``
   * - R36
     - A bankless prefetch whose failing beat was accepted at the edge at
       which the running kernel's done pulse rose took that kernel's bank at
       the next edge and turned it failed (one bank, ``TAG_0`` read
       0x00013533).
     - major
     - Fixed. Every action that an error stops (addresses, the bank choice,
       the completion) stops from the cycle of the failing beat.
     - ``+test=fault_choice`` and the fault ``choice_after_fault``
   * - R37
     - A ``STATUS`` read that took its data in the cycle in which a waiting
       start's job was handed to the loader read 0x1 instead of 0x3, after a
       done pulse and after a drain.
     - minor
     - Fixed. ``STATUS[1]`` includes the job being handed over.
     - ``+test=status_handover`` and the fault ``status_handover``
   * - R38
     - The recipe of ``make signoff`` had lost the project's own checks (the
       checks line belonged to another rule), so a failing check could not
       fail ``make signoff``.
     - major
     - Fixed. The checks run again in ``make signoff``, which fails when one
       fails.
     - The sign-off run of this change (``make signoff``)
