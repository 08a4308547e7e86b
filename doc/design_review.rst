Design review
=============

The plan was reviewed before any design work. The reviewers had no part in
writing it and were given only the requirements and the plan. They worked
concrete cases through it step by step (ordinary operation, limits, errors
and mode changes, and the budgets), recomputed its figures and reported
only faults that they could show with a failing case. The plan was fixed as
below. A second reading of the fixed plan found two more cases (R2-1 and
R2-2). Later work that changes the architecture is reviewed the same way
and adds its rows here.

Entries of the form ``+test=NAME`` are runs of the top-level testbench,
which compares the ports with the reference model. Entries marked
(planned) do not exist yet.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run that covers it
   * - DR-1
     - A SCALE word for channel 2 arrives between two macroblocks A and B of
       that channel. It reaches the lanes before A's decision, and the top
       keeps no copy of the scale A was quantized with, so A's header and
       complexity can carry the new code.
     - high
     - Each lane latches its scale code and quantiser_scale when a
       macroblock starts and returns them with the bit totals on
       ``bits_*``. The header and the complexity take them from there.
     - ``+test=tables``, new scale codes between two macroblocks of one
       channel
   * - DR-2
     - A slice starts at macroblock 45 of an SD I-picture. With no slice tag
       the Y DC predictor still holds 60 from the previous block instead of
       128, so a DC difference of 2 (4 bits) is counted as 70 (13 bits).
       intra_vlc_format has no carrier either, so end of block costs 2 bits
       instead of 4.
     - high
     - ``in_slice_start`` added, and predictors reset as ISO/IEC 13818-2
       clause 7.2.1 requires. intra_dc_precision, intra_vlc_format and
       q_scale_type come per channel in the PICTURE word, in stream order.
     - ``+test=tables``, every DC precision and both VLC formats with
       several slices per picture, and ``+test=extremes``, DC extremes at
       every precision
   * - DR-3
     - A FULLNESS word for channel 5 is taken at edge 192, right after
       macroblock m of channel 5. Released after m's decision (208), it is
       written at 209 and then overwritten by m's write-back at 210, so
       m + 1 reads the old fullness.
     - high
     - East-side words wait in a queue until every earlier macroblock has
       written back, and land before any later record read. Each byte of
       the VBV record has one owner in each slot. The plan, section Memory
       slots, gives the edge arithmetic.
     - ``+test=rate``, a FULLNESS word between two macroblocks of one
       channel, and the RTL's assertions on VBV slot ownership
   * - DR-4
     - 4 Mbit/s over 40,500 macroblocks a second is 98.765 bits a
       macroblock. A 16-bit integer drain of 98 loses 31,000 bits a second
       and drifts by a whole MP\@ML VBV in 59 s.
     - medium
     - Fullness 24.16 and drain 16.16 in fixed point, two words a channel.
       The worst drift is 3.1 bit/s, 36 days to one VBV (the plan, section
       Word widths).
     - ``+test=rate`` and ``+test=hd``, fullness read back and compared
       with the model after many fractional drains and an allocation
   * - DR-5
     - Choosing the lane count by cell count can keep 1 lane (4 candidates,
       7 SRAMs) or 3 (12 candidates, 15 SRAMs), while the function fixes 8
       candidates and 11 SRAMs.
     - high
     - ``TRIAL_LANES`` is 2. Cell counts are compared with the estimate at
       synthesis and after placement, and a gap corrects the estimate, not
       the logic.
     - first synthesis (planned), and first full layout pass (planned),
       with the cell counts of each level in the run table
   * - DR-6
     - In shift, a 0 shifted into a partition's reset register clears every
       flop of that partition, and the crossing synchronizers do the same
       at the top, so the chains read back zeros.
     - high
     - In scan mode every reset path is forced to its pin after its last
       flop, and ``scan_mode`` is a partition pin.
     - scan shift simulation of alternating patterns through every chain of
       both levels (planned)
   * - DR-7
     - Channel 0 is configured and starts before any allocation arrives.
       Its decisions read drain bytes that nothing has written, and gate-level
       runs that start with random or all-ones memories disagree with RTL.
     - medium
     - Configuring a channel writes its whole VBV record, an initial drain
       included, and the channel counts as configured only then.
     - ``+test=rate``, macroblocks before the first allocation, and
       gate-level runs from random and all-ones memories (planned)
   * - DR-8
     - A WEIGHT word inside intra macroblock n changes Y3, Cb and Cr but not
       Y0 to Y2. A gap of 9 cycles inside a macroblock makes the decision
       use incomplete totals.
     - medium
     - A macroblock is 192 pairs on consecutive cycles. A gap, a
       configuration word or an early start inside it is a protocol error
       with a defined outcome and a sticky flag.
     - ``+test=protocol``, each violation with its stated outcome
   * - DR-9
     - A core reset in mid-picture clears the scale tables while the
       transform block keeps sending, so the next macroblock is quantized
       with scale code 0 and a forbidden code reaches the VLC packer.
     - medium
     - Each channel has a configured flag that a core reset clears.
       Macroblocks of an unconfigured channel are dropped and counted. The
       interface specification lists what each reset clears.
     - ``+test=core_reset``, a reset in mid-traffic with pairs sent across
       the release, and macroblocks before and after reconfiguration
   * - DR-10
     - With utilization counted as cells over the core less the macros, the
       partition reads 53% where the sign-off figure reads 67%, and the
       halos are not counted at all.
     - medium
     - Utilization is (cells + macros) over the core. The partition core
       grows to 1.29 mm2 (est.) and the die to about 3,400 x 2,130 um.
     - first full layout pass (planned), own utilization script beside the
       sign-off figure
   * - DR-11
     - The SRAM inputs need up to 1.0 ns of hold at the slow corner
       (0.35 ns fast) against 0.3 to 0.4 ns of flop clock-to-output, so
       hold fails unless the SRAM clocks come early.
     - medium
     - Every SRAM clock pin is advanced by 0.8 ns (est.), derived in the
       plan, section SRAM clocking, which also gives the read path 1.85 ns
       of slack (est.).
     - first full layout pass (planned), hold at the slow and fast corners
       in the sign-off runs of both levels
   * - R2-1
     - A reset of one domain alone either loses allocations that the link
       has already accepted, or disturbs the domain that keeps running.
     - high
     - The reset sequencing of the interface specification: the core enters
       reset 36 edges late, the link drops ``mux_alloc_ready`` before that,
       each half of a crossing is cleared synchronously from a synchronized
       copy of the other domain's reset, and both crossings are four-phase
       handshakes.
     - ``+test=core_reset`` and ``+test=link_reset``, each reset alone in
       mid-traffic with allocations and messages in flight
   * - R2-2
     - Nothing selects which of the eight stored weight matrices a
       macroblock uses.
     - high
     - The PICTURE word carries an intra and a non-intra matrix number per
       channel. Any channel can name any of the eight matrices, which are
       stored in the scan order of the channels that use them.
     - ``+test=tables`` and ``+test=workload``, channels with different
       matrices, exact levels against the model

The reviewers also worked these parts of the plan and found them sound:
the latency table (25 of 33 hops), the level buffer distances (reads about
208 edges after the write and 304 before the overwrite), the SRAM outlines
and pin edges from the kit's LEF views, the two-port read path with its
register at the pins, a 1.7 mm broadcast hop of about 0.5 ns, the pin
counts per edge, the 21 scan chains, the IR-drop split and the layers, and
the throughput for 12 SD or 2 HD programs.
