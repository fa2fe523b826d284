Design review
=============

The architecture was reviewed in two rounds, by working concrete cases through it and recomputing its budgets. Each row is a case that failed, with its severity, the change made to the specification and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 40 8 32 20

   * - failing case
     - severity
     - fix or reason for none
     - covered by
   * - An event at a bin centre has one corner weight of 1.0 (0x10000), which does not fit an unsigned Q0.16 weight. It wraps to 0 and the event is lost. Truncated products also leave the eight weights up to 7 LSB short of 1.0, a bias in every bin.
     - high
     - Weights are unsigned Q1.16. Corner (0,0,0) takes 0x10000 less the other seven, so the eight sum to exactly 1.0 before any corner is dropped.
     - test=bank_order, test=geometry
   * - A delayed event was negated in the weight stage and subtracted again in the bank, so randoms were added. A model written from the same text would share the error.
     - high
     - The weight stage alone negates. The bank always adds, which also keeps the add and subtract select out of the one-cycle loop.
     - test=bank_order
   * - The angular wrap mirrors bin r to 31 - r, but the radial offset was a free register. With an offset of 16.0 every wrapped corner lands one radial bin off.
     - medium
     - The radial centre is fixed at 15.5 bins with bin centres on whole positions. Only the scale is programmable.
     - test=geometry
   * - Clock gates enabled by the event valid froze the lookup and bank read registers during table reads and readout, which run with an empty pipeline. Table reads returned stale coordinates and readout sent one stale word per bank.
     - high
     - A register that captures SRAM data is enabled by every use of it (event, table access and readout read).
     - test=readout, bank pipeline model
   * - A clear or readout command during a running readout shared port B, zeroed unread bins and raised ev_ready early.
     - medium
     - A readout or clear command while either runs ends with apb_slverr and has no effect.
     - test=apb_errors, test=readout
   * - presetn is released through a synchronizer, so an APB access in the first pclk cycle after presetn rises met a slave still in reset. The write was lost or the bus hung.
     - medium
     - apb_ready is low while the slave is in reset and a transfer starts on apb_sel and apb_enable, so the access waits and is then served.
     - test=reset_apb, APB handshake model
   * - An asynchronous clear of the flops on B_MEN and B_WEN inside the SRAM's setup and hold window corrupts the word being written. RTL simulation cannot show it.
     - low
     - The flops that drive SRAM enables, addresses and data have no asynchronous reset and clear at the first edge of the synchronized reset.
     - RTL structure, test=reset_core, bank pipeline model
   * - The unit estimate comes to 37,700 cells at 11 CORDIC stages and one stage is about 580 cells, so no depth from 10 to 13 reaches 32,000. About 2,300 tied SRAM pins were not counted.
     - medium
     - The count is taken at the first synthesis and the depth is set within 10 to 13 to come nearest. A remaining gap corrects the planned size in the specification. Tie cells are counted.
     - first synthesis
   * - At 32,000 cells the core at 53% is about 2.84 mm wide, so four banks leave 100 um and not the 150 um that a 100 um corridor and 20 um gaps need.
     - medium
     - Gaps of 10 um and a corridor of 60 um (125 tracks each on Metal2 and Metal4 for 104 signals), which leaves 20 to 80 um for the row ends. The floorplan is redesigned before the outline is fixed if less remains.
     - floorplan check
   * - The clock lead was planned for ten SRAM clock pins, but there are eighteen (A_CLK and B_CLK on every bank). B_CLK at register latency needs about 700 hold cells on B_DIN and B_ADDR. The setup of the enables is +0.3 to +1.0 ns, not negative.
     - low
     - All eighteen clock pins lead, and the enable setup is stated.
     - make check-clock-lead (lead 0.773 to 0.976 ns at the slow corner in the sixth whole run)
   * - An asynchronously asserted core reset clears registers that feed the D inputs of the SRAM-driving flops, so those inputs can change inside the SRAM's setup window and corrupt a bin.
     - medium
     - core_rst_n is synchronized for assertion as well as release, and every clk_core register has a synchronous reset.
     - RTL structure, test=reset_core
   * - A reset of one clock domain clears the address or data that the other domain is about to sample, so the core can carry out an access with cleared fields.
     - medium
     - The held registers of the crossing (address, data, direction, read data and error) have no reset in either domain.
     - test=reset_core, test=reset_apb, test=reset_both, APB handshake model
   * - The ev_ready budget of 3.2 ns from flop to pin (output delay 6.5 ns) leaves out the insertion delay of the clock tree, which adds to that path once the tree is built.
     - high
     - No change to the block. Port budgets count from the mean register arrival, which the chip's tree balances with the sorter's registers, so the insertion delay is not taken from the sorter's 6.5 ns. An early branch for ev_ready was tried and moved its register 1.56 ns ahead of the mean at the slow corner, which breaks the skew bar for port registers (0.5 ns), so the register stays on the balanced tree.
     - sign-off timing (clocks port_skew, setup outputs)
   * - After a clear command the ECO's floor flag stays set and is reported against the next frame, since only the end of a readout clears it.
     - low
     - The ECO clears the flag when a clear command ends as well as when a readout ends.
     - ECO revision, test=floor

The landed base was read again before the ECO, as a block owner would: RTL, constraints, flow scripts, run records and the layout picture. The ECO plan was reviewed against the base's bank, register and control RTL.

.. list-table::
   :header-rows: 1
   :widths: 40 8 32 20

   * - failing case
     - severity
     - fix or reason for none
     - covered by
   * - The flops that drive the SRAM enables, addresses and data are on the scan chains, so every shift cycle presents shifted values at all ten SRAMs. Tables and bins are overwritten, the SRAMs draw uncontrolled power in shift, and capture takes random read data.
     - medium
     - The SRAM wrappers hold every enable low while scan_en is high. scan_mode alone does not hold them, so capture cycles still test the read paths (specification, Scan).
     - make scan-shift (no SRAM enable in any shift cycle, a table word written before the shift reads back unchanged), make scan-shift-sram-case
   * - The integration notes gave the trial outline, not the frozen one.
     - low
     - The notes state the frozen die and core once, from the floorplan's figures.
     - reading
   * - About 60 twin leaf buffers mend registers up to 600 um from their leaf buffer after the tree, in two procedures that repeat each other.
     - low
     - Cause: the tree builder clusters sinks next to leaf buffers only on nets with more than 200 sinks, so every smaller gated net is spread over its whole region at up to 8 sinks a leaf (CTS-0100 reports no leaf buffers on them). No option of clock_tree_synthesis changes that threshold, and -clustering_unbalance_ratio 0.8 and 1.0 left the same 38 far sinks. The twins stay, now in one procedure.
     - CTS stage skew, slew and clock power (runs, whole-run record)
   * - Hold was +0.039 ns at the fast corner, and the ECO's reroute moves neighbouring wires.
     - low
     - The clock tree and route stages repair hold to a margin of 0.1 ns, the coordinate tables stand 50 um apart so that the channel between them takes the hold cells, and the flow holds pclk to 0.15 ns more hold uncertainty. The sixth whole run read +0.086 ns at the fast corner in both modes and both revisions (runs, Closure at the frozen outline).
     - sign-off hold at every corner and mode
   * - A mutant of the marker counter's bit 17 survived because no run passed 131,072 markers.
     - low
     - test=swap sends 133,008 markers with nothing armed and reads every counter past bit 17.
     - mutants
   * - The hand-off views lacked SPEF, and the repair stage was a flow stage that the whole run never ran.
     - low
     - make views writes SPEF per corner from sign-off's extraction for both revisions. The repair stage is gone, and its mechanics are the ECO's stage (flow/eco.tcl).
     - make views, make signoff
   * - The delayed flag at the clamp is a data register, not a valid. After the last delayed update of a frame floors a bin, the add-stage registers keep their values, so the floor condition stays true and sets the flag again after a clear or a readout.
     - high
     - Each bank's flag term is qualified with the add stage's valid. The select stays unqualified, since port B writes only for an update, a readout read or a clear.
     - test=floor (a clear, then a frame of prompt events only, reads 0)
   * - The flag term comes from bit 31 of each bank's loop adder, and the outer banks lie far from any place for the one flop. A multicycle path is not valid for a one-cycle pulse into a sticky flop.
     - high
     - One flop at the banks' centroid, with its input gates beside it and the eight terms buffered to it. The arrival at each bank's sign and its distance to the site are measured on the frozen database before the edit.
     - ECO stage report 9_eco_budget.txt, sign-off setup on the ECO revision
   * - The repair stage, reused as it stood, resized leaf clock buffers and stripped the whole wire of every net whose pins changed, so attaching the new flop would move every arrival on its leaf.
     - medium
     - The functional ECO resizes no clock cell. The leaf is the nearest ungated clk_core leaf with at least 20 ps of slew headroom at every corner with the flop attached, its wire is kept, and the arrival shift on it is reported.
     - [frozen] clock_tree, make check-clock-lead-eco, ECO stage report 9_eco_clock.txt
   * - The flag clears at the edge that ends a readout, and with ingest set the next frame starts at once. A read after the readout returns 0 or the next frame's floor, and a read before the command misses updates still in the pipeline.
     - medium
     - The interface description gives the read point: STATUS with busy and drained both 1, before the last readout word is taken.
     - test=floor (STATUS read at the first word and with only the last word left)

The compact derivative's plan was reviewed before its first run: the requirements, the plan with its compact derivative section, the earlier reviews, and the project's floorplan, settings, own scripts and run records.

.. list-table::
   :header-rows: 1
   :widths: 40 8 32 20

   * - failing case
     - severity
     - fix or reason for none
     - covered by
   * - 21. The outline goal bounded die area alone, so a die 3,000 x 1,450 um or one of 6,000 sites (2,900.16 um wide) would pass, while the own floorplan and layout checks still wanted 53% and 3:2 from the base's settings.
     - medium
     - The derivative's limits bound die width (2,900 um) and height (1,500 um) too. Its floorplan and layout checks read its own layout settings (the slot) and check settings (its first placed and routed utilization, 73.6% and 75.61%, within 2 points). The base's checks are unchanged and the base's floorplan check stays in CI.
     - sign-off goals die_width_um and die_height_um; make check-floorplan-compact, check-layout-compact; make compact-cases (a die 10.08 um over the slot fails both on the slot)
   * - 22. The feed-point file, the event pin table and the layout picture had fixed paths, so the derivative would overwrite release 1.0's, and the base's IR drop would be judged at the derivative's feed points.
     - high
     - The derivative writes signoff/lmh-compact.feed.toml, doc/event_pins_compact.rst and runs/layout_compact.png (make compact-feed-points, compact-pin-order, compact-layout-png); the make variables LMH_FEED_FILE and LMH_PIN_TABLE choose them, and the base's defaults are release 1.0's files. The integration notes state the second chip's TopMetal2 grid.
     - make check-feed-points and check-pin-order on the base, check-feed-points-compact and check-pin-order-compact, all in the same whole run (runs, Compact derivative)
   * - 23. A third sign-off run beside release 1.0's two exceeds the machine's 47 GB.
     - medium
     - make signoff runs the derivative's flow beside the base's flow and the ECO stage, signs off the base and the ECO revision side by side, and the derivative alone after both have ended.
     - the whole run's record (runs, Whole runs)
   * - 24. Release 1.0 routed clean at placement and the first global route, and overflowed only at the route stage's incremental global route after hold repair; the band now has 58% of the base's height.
     - medium
     - The floorplan is judged at that incremental route, which now reports its congestion iterations, with the bar of no overflow and no more iterations than release 1.0 needed (none). The fallback was named before the first run: a wider channel between the tables. At the plan's 50 um the first global route overflowed by 2,015 over the tables; 100 um and 150 um both met the bar, and 100 um is kept.
     - the route stage's congestion reports (runs, Compact derivative)
   * - 25. Release 1.0's sign-off compares with the lock, which now also holds the derivative's limits, so a rerun at the release commit fails the lock check although its databases build.
     - low
     - The release note records release 1.0's four locked files with their SHA-256 hashes, and a rerun of release 1.0 is judged against that set.
     - the release note, Locked files of release 1.0

The plan for spare cells and the metal-only change of ``STATUS[4]`` was reviewed before its first run: the requirements, the plan's section on spare cells and the metal-only ECO, the specification's floor section, the bank RTL, the stitch stage and the derivative's run record.

.. list-table::
   :header-rows: 1
   :widths: 40 8 32 20

   * - failing case
     - severity
     - fix or reason for none
     - covered by
   * - 26. The bank's add operands and read data hold their last values when the bank is idle, so the positive clamp term stays true after a saturating frame. A clear clears the flag and the bank's register sets it again at the next edge, so ``STATUS[4]`` would read 1 on an empty sinogram, and a readout of a bin near the limit would set it too.
     - high
     - Each bank's term is the positive clamp qualified by the add stage's valid, in the RTL patch, the model patch and the metal-only wiring (an inverter of ``add_valid`` and a NOR with the clamp select).
     - ``test=floor`` of the metal-only revision (a clear after a saturating frame, then a prompt frame that never clamps, reads 0 at the read point; a readout whose last bin in a bank is at the limit reads 0); the fault ``saturate_term_unqualified`` of sign-off's faults check
   * - 27. Spare flops left off the chains break full scan, and the scan check fails on any scan flop that is on no chain.
     - high
     - Spares are inserted at the start of the stitch stage, before the chains are cut, with ``clk_core`` ungated, data tied low and reset tied inactive, so the stitcher chains them like any other flop. The metal-only change rewires only their data inputs.
     - ``make scan-shift-compact`` and ``scan-shift-compact-eco``, which also requires the metal-only revision's chains to equal the derivative's flop for flop
   * - 28. A flag term runs 0.8 to 1.4 mm, about 240 um of wire on one gate breaks the kit's antenna ratio, and the flow's antenna repair inserts diode cells, which a metal-only change cannot do.
     - high
     - Every cluster holds two unconnected antenna diodes. The long terms are driven through each cluster's strong buffer, and the metal-only stage connects the nearest free diodes to every touched net longer than 150 um at its spare gates, then to any net still over the ratio after routing, and routes again. It inserts no cell.
     - sign-off of ``lmh-compact-eco``: antenna clean, ``[frozen]`` base layers (no cell added, removed, moved or resized)
   * - 29. A dont_touch spare flop stops the tree builder, so spares kept from repair by dont_touch must not include the flops.
     - medium
     - Spare gates, ties and tie nets are dont_touch; spare flops are only fixed in place. The metal-only stage lifts dont_touch from the spares it takes. A project check compares every spare's cell, place, orientation and ties on the routed database with the insertion list, and lists the spares that the metal-only revision uses.
     - the derivative's flow through the tree stage; ``make check-spares-compact`` and ``check-spares-compact-eco``; ``check-spares-compact-case`` (a resized and a moved spare fail)
   * - 30. The derivative's worst setup path read +0.368 ns in the flow's final report and +0.057 ns at sign-off, so the flow repaired against figures 0.31 ns kinder than the ones that count.
     - medium
     - Two causes, in opposite directions. The flow read nominal extraction at every corner, where sign-off scales capacitance by 1.12 at slow and 0.88 at fast; and it read the kit's own cell Liberty (revision 0.1.4), where sign-off reads the flow platform's copy (revision 0.1.3), which differs in pin capacitances and part of the timing tables. The derivative's repair now reads the platform Liberty and scales capacitance alone as sign-off does, and every revision's final report reads a copy of the extraction a corner, scaled alike.
     - the re-laid derivative's flow report against its sign-off report, path by path (runs, Compact derivative)
   * - 31. The 10 ns constraints sit in files shared by every revision: the common sign-off configuration names the 10 ns SDC pair, whose reset and crossing bounds are 10.0 ns, and synthesis, the flow's constraint reading, the final and views stages and the loop and lead checks name those SDCs or the period. A faster grade built with them is repaired and checked at 10 ns and fails at 9.0 ns, and a configuration with the common file fails the SDC check against the 9.0 ns limits. Spare placement finds a unit by the mean place of its named cells, and the loop's gates are unnamed.
     - high
     - The grade has its own SDC pair (``clk_core`` at 9.0 ns, every reset and crossing bound at 9.0 ns) and its own common configuration. ``LMH_GRADE`` selects the SDC pair, and the functional SDC gives the period to synthesis and the checks; the default is the 10 ns grade. A bank's spare cluster can be placed at the mean place of its forward and write data registers.
     - the base's and the derivative's synthesized netlists and placed DEF files, rerun after the change, equal the eighth whole run's; ``signoff run --early`` of ``lmh-fast`` on its placed database (the SDC check against the 9.0 ns limits); the ninth whole run's DEF comparison (release 1.2's four final DEF files equal, without the grade)
   * - 32. The bench aligns the clocks on every fifth core cycle, their 50 ns common period at 10 ns. At 9.0 ns the common period is 225 ns, the table write sweep's action offset, measured once, moves with the start edge and ``test=reset_core`` fails, and the double reset sweep reaches 5 of 25 gap positions.
     - high
     - The bench computes the common period from both periods, measures the action offset for each swept write, sweeps every position of the common period and fails a sweep that reaches fewer. The grade's design description states 9.0 ns.
     - every bench run at 10 ns (base, floor and saturated flag revisions) and at 9.0 ns (floor revision); sign-off's function checks of the four released revisions (runs, Bench clock alignment)
   * - 33. The lock gains the grade's limits, so a rerun of release 1.1 or 1.2 at its commit fails the lock check, and the release note records release 1.0's locked set only.
     - low
     - The release note records the locked files of releases 1.1 and 1.2 with their hashes.
     - the release note

The faster grade was reviewed again after its trial: the requirements, the plan's sections on the grade and on the trial's fixes, the earlier reviews, and the project's RTL, floor patch, synthesis and layout scripts, SDC files, bench and the trial's record.

.. list-table::
   :header-rows: 1
   :widths: 40 8 32 20

   * - failing case
     - severity
     - fix or reason for none
     - covered by
   * - 34. The synthesis script maps every adder through the Kogge-Stone choice, so the bank's add that the trial read as a ripple was already a prefix structure before ABC, whose area map gives it about 20 stages of small NAND cells. A prefix add written by hand would come out the same.
     - high
     - The add is not rewritten. The hit and clamp selects' fanout was fixed first (rows 35, and the flow's repair of the clamp select), which left the add within its cycle, so the bank needs no ABC run of its own.
     - the loop on the grade's netlist with no wires (41 cells, +4.119 ns in every bank, ``make report-loop-fast``); the two loop groups at the final database and at sign-off (runs, Faster grade)
   * - 35. Copies of ``forward_two_hit`` and ``forward_one_hit`` have the same input and clock, so synthesis's ``opt_merge`` folds them into one flop, and a keep attribute on the variable marks only the wire.
     - medium
     - Each copy is a one-bit register module kept as its own hierarchy through synthesis.
     - ``make check-hit-copies-fast`` (every bank holds its 64 copies); ``check-hit-copies-fast-case`` (without the keep, 48 copies are missing); the bank's proof
   * - 36. The plan traded the SRAM lead between read setup and write-pin setup alone. The write data pins need more hold than the lead at the slow corner, and a shorter lead would put hold cells on the write data, in series with the loop's write.
     - medium
     - The lead stays 0.8 ns: the read path it feeds is the grade's tightest group, and the write pins keep more than 0.9 ns once the hit copies are in, so no budget calls for a shorter lead. No hold cell lands on a write data pin.
     - hold cells by SRAM pin after the tree stage (none on ``B_DIN``); setup of the write pins and the SRAM read at the final database and at sign-off; sign-off hold
   * - 37. The split floor flag removes ``u_control.floored_reg``, which the shared layout settings name as the spare flops' clock reference, so the grade's stitch stage would stop on a missing register.
     - low
     - The grade's own layout settings name ``u_control.clear_chosen_reg``; the shared settings are unchanged.
     - the grade's flow through the stitch stage; the derivative's final DEF byte for byte release 1.2's in the tenth whole run (runs, Whole sign-off runs)
   * - 38. The floor revision's clamp has four results (the sum, 0x7FFFFFFF, zero, and 0x80000000 when a negative overflow comes with ``add_delayed`` low), where the plan listed three. The fourth cannot occur at the top, but a bank equivalence with free inputs fails on it.
     - low
     - The clamp keeps all four results.
     - the bank's proof, whose inputs are free
   * - 39. The constraints give each port delay from the register nearest the mean clock arrival, chosen from the delays loaded when the SDC is read. The flow's stages read the SDC before any parasitics, so their port paths count from a register chosen without wires: on the grade 71 ps early at slow on ``clk_core`` and 130 ps on ``pclk``, against sign-off, which reads its extraction first.
     - medium
     - ``scripts/report_groups.tcl``, which measures the grade's budget table, reads the SDC after the parasitics. The stages keep their order, since a change would re-lay every revision; the grade signs off with its port paths (event input +0.092 ns).
     - the event input read three ways on the grade's closure database and sign-off's slow session replayed, ten worst register paths a group to the picosecond (runs, Port paths in the flow)
