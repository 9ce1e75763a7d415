rtl_check_01: why the rtl check failed on release 2.0
=====================================================

The sign-off's rtl check failed in every whole run of release 2.0
(signoff_07 twice, signoff_08 at three times the time-outs), always with
the same 2,756 registers of unpacked arrays without a partner and 1,360
next states counted as different. Run alone at three times the time-outs it
passed. This record follows the check through the files it leaves in its
folder, finds the cause, and gives the fix and its runs.

What the check runs
-------------------

The check reads the RTL with the sign-off's own script (``read.ys`` in its
folder, one for each reader), compares the reading with the final netlist,
pairs registers by name and, for those without a partner by name, by a
search of its own, and then proves each pair's next state with a solver.
Each tool run has a time-out, which ``patience`` multiplies.

The reading
-----------

The reading script of signoff_08, run by hand from the project's root with
per-pass times (``yosys -d -s read.ys``, nothing else on the machine):

.. code-block:: text

   End of script. time: 324.93s, user: 405.23s, system: 34.87s, MEM: 7628.18 MB peak
      44%     3 calls  178.135 sec techmap
      30%    51 calls  122.203 sec opt_clean
      13%     2 calls   52.812 sec write_json
       4%     4 calls   17.994 sec id_gc
       3%     1 calls   15.792 sec rename

The time goes into mapping the adders of the accumulators and sums to
gates (``techmap`` of the wide ``$alu`` cells) and cleaning the result. No
construct of the RTL stands out, and the peak of 7.6 GB is a sixth of the
machine's 47 GB. By the times of the files in the check's folder the same
reading took 7.3 minutes in signoff_07 (eight jobs) and about 8 minutes in
signoff_08 (six jobs, with CI beside it), against a time-out of 15 minutes
at ``patience = 1`` and 45 at ``patience = 3``. The reading never ran out
of time.

The comparison
--------------

After the reading, the comparison took 19 minutes in the lone pass, and 28
and 48 minutes in signoff_07 and signoff_08. The rtl check of the release
2.0 layout at the default time-outs, with two layout builds and the own
checks running beside it, failed the same way after 1,477 s (run
``rtl_old_p1``, scratch configuration without ``patience``). A sampler of
the solver processes (every 5 s) saw one run of the solver with a limit of
5,000 conflicts at 177 s, and it was gone before 182 s, which fits a solver
time-out of 3 minutes at ``patience = 1``. A solver run that stops leaves
its question open, and the search then pairs fewer registers.

The registers it has to search for are those whose names differ between the
netlist and the reading. Synthesis named the bits of unpacked arrays by
element (``held_number[0][0]``, ``table_bins[9][3]``), and the sign-off's
reading names the bits of a memory, an array written at an index from
signals, by a count over the whole array (``held_number[0]`` to
``[63]``, ``table_bins[75]``). That is 2,756 registers in
``held_number``, ``slot_code``, ``table_bins``, ``table_doppler`` and the
other memories. Alone and with three times the time, the search paired
all of them (9,246 registers compared); in the whole runs it left them
unpaired, and the next states that read them count as different.

The cause is therefore the names that synthesis gave to array registers.
Load decides only whether the search for them finishes in time.

The fix
-------

Synthesis now names the bits of unpacked arrays as the sign-off's reading
does. A first trial (``-arrays bits`` in the synthesis script alone, layout
``b201``) paired the memories by name, but synthesis then joined rows of the
arrays that only constant indexes reach (``ring_carrier``,
``ring_fraction`` and the result formatter's ``queue``), as another
synthesis tool might, and the reading does not join them. At the default
time-outs:

.. code-block:: text

   FAIL  rtl          5 of 6 items passed, 1096 s
           fail registers: 208 of 9342 registers' next states differ from the RTL: u_correlator_core.u_window_allocator.ring_carrier[1][0], ...
           note: 96 registers of the final netlist have no partner: u_correlator_core.u_window_allocator.ring_carrier[0][32], ...

Synthesis warns of four such arrays (SEQ-016; the fourth is the peak unit's
``stage3_pair``). The synthesis step now takes the list of their registers
by declared element from its first build, and the second build keeps their
rows apart. The RTL is unchanged. On the layout of
that synthesis (``b202``, byte for byte the layout of the release run) the
check at the default time-outs, beside the own checks, gave:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 1027 s
           note: not a full proof: 324 of 28384 compare points rest on 20000 random cycles

The reading took 5.2 minutes, the comparison up to the first solver run
3.4 minutes (19 minutes before), and the longest solver run seen took 99 s.
The proof of the placed netlist against the RTL in the project's own
equivalence check needed the same names in its reference
(``--names slang``): with the old names it found no partner for 878
registers and ran out of its 300 s budget, with the new ones it gives
EQUIVALENT in 47 s.

The configuration now sets ``patience = 2``: the slowest reading seen
(8 minutes) is then a quarter of its limit, and the longest solver run
(99 s) under a third of its 6 minutes.

Job count
---------

The reading's peak of 7.6 GB leaves room for the other checks at eight jobs
on this machine, so make signoff keeps ``SIGNOFF_JOBS = 8``. In the release
run (signoff_09) the machine's used memory, sampled every 30 s, peaked at
23.2 GB of 47 GB and the load average at 12.0 on 15 cores; the reading
took 6.9 minutes against its limit of 30, and the whole check passed in
2,185 s.

Not done
--------

The sign-off's own scripts and search were not changed or wrapped; only its
reading script was run by hand, from the check's folder.
