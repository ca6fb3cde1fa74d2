Post-route timing ECO tool
==========================

The tool clears max slew, max capacitance and hold violations and cuts setup
TNS on a routed and extracted block, in all modes and at all corners at
once, with local edits placed where the block has room for them. A Tcl layer
inside OpenROAD exports the design and its timing and applies, reroutes and
extracts the edits. A C++ engine reads the export and decides the edits.
The compute tile is the test block on ASAP7.

.. toctree::
   :maxdepth: 2

   tool
   guide
   engine
   formats
   bars
   design_review
   tile
   dma
