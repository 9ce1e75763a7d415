gps_correlator
==============

GPS L1 C/A correlator block for the handset's assisted-GNSS receiver, in
sky130hd.

.. toctree::
   :maxdepth: 2

   specification
   interface
   integration
   verification
   release_notes
   design_review
