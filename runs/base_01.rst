base_01: the base record of release 2.1 and two rebuilds
========================================================

A metal-only fix on release 2.1 is made on the base that make rebuilds,
since no routed database or GDS is committed (*Specification*, section
Spare cells). The release commit 6fe50f0 therefore holds
``runs/base_record.json`` (added in a2621f4), which ``make base-record-write`` wrote from the
final database of ``make final THREADS=8`` in the development build of
commit f2da112 (the release's flow; a2621f4 adds only the record, and
6fe50f0 a fix of the scan flush check, which the layout does not read). For
each class it holds the count and the SHA-256 digest of every instance's
name, master, origin and orientation, and it lists all 3,015 spares and
spare ties.

.. code-block:: text

   PASS  functional: 42982 instances, digest e0b68a1f57f8460c
   PASS  spare: 2814 instances, digest 564aec932c45baca
   PASS  tie: 267 instances, digest e7534b22c2c772b1
   PASS  clock tree: 1214 instances, digest 527a986cc39d785b
   PASS  repair: 5448 instances, digest 0c9aa2d9ce0c05e0
   PASS  fill: 372056 instances, digest 9d0d73e0f0d9afc8
   PASS  tap: 46325 instances, digest 98a4547e6dfd6a7c
   PASS  decap: 0 instances, digest e3b0c44298fc1c14
   PASS  antenna diode: 284 instances, digest 6ca0f0cd46d52c68
   PASS  spare table: 3015 rows as recorded
   BASE PASS: every class as recorded

The functional class holds the cells that the synthesized netlist names,
the macros among them, and the scan lockup latches; the tie class holds the
201 spare ties and 66 ties of synthesis. The kit's fillers on this layout
are all ``fill_*`` cells, so the decap class is empty and its digest is that
of nothing. The record covers the cells, which fix the base layers; the
wiring, which a fix changes, is not in it.

Two rebuilds
------------

Both were made from clean clones at ``THREADS=8``, with the tool
versions of ``tools/README.rst``, at the same time on this machine:

.. list-table::
   :header-rows: 1

   * - Rebuild
     - Command
     - Result
   * - 1
     - ``make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record`` of
       6fe50f0, the run of record (signoff_10), whose own checks run
       ``make base-record``
     - BASE PASS: every class as recorded, and the moved-cell test failed the
       record in the functional class alone, as it must. Its final DEF and
       netlist are byte for byte those of rebuild 2.
   * - 2
     - ``make final base-record THREADS=8`` of a2621f4, under
       ``nice -n 10``, from synthesis to the final database in 9 minutes
       (10:11 to 10:20), beside the first, stopped run of record of
       a2621f4
     - BASE PASS: every class as recorded. Its final DEF, its netlist and
       its synthesized netlist are byte for byte those of the development
       build.

Load on the machine did not change the layout at the fixed thread count:
rebuild 2 ran beside another layout and a power study.

The check fails
---------------

``make base-record-fault`` (in ``make signoff``) moves one functional cell,
the clock switch's combining gate, by one site in a scratch copy of the
final database and compares it with the record:

.. code-block:: text

   FAIL  functional: 42982 instances, digest 1d89d0ff2c931587; the record has 42982, e0b68a1f57f8460c
   PASS  spare: 2814 instances, digest 564aec932c45baca
   ...
   BASE FAIL: functional differ
   PASS  one moved cell fails the base record, in the functional class alone

A rebuild at another thread count was not tried; global placement is known
to differ then, and the check would name every class that moved.
