First synthesis of the lane
===========================

The first synthesis kept every RTL module as its own level of hierarchy, the
Booth encoders, partial-product rows and carry-save trees included, and mapped
with all three threshold-voltage flavours.

::

   cells 118474
   buffers 21143
   logic_cells 97118
   slvt 56145 47.4%

Two causes showed in the per-module statistics. Constant partial-product rows
and shared sign terms could not be simplified across the boundaries of the
small arithmetic modules, and the mapper placed buffers on every such
boundary. The mapper also chose SLVT cells wherever they were faster, so the
share was far over the 28% cap before any placement.

The small arithmetic modules (``ahm_booth_encode``, ``ahm_booth_rows``,
``ahm_csa_tree``, ``ahm_dot_product``) are now dissolved into their parents,
while every other module keeps its hierarchy. Mapping uses LVT and RVT only,
and SLVT is left to timing repair after placement, where slack decides.

.. list-table::
   :header-rows: 1

   * - figure
     - every module kept
     - arithmetic flattened, no SLVT
   * - cells
     - 118,474
     - 83,227
   * - buffers
     - 21,143
     - 5,433
   * - logic cells (size bar 81,000)
     - 97,118
     - 77,773
   * - SLVT share
     - 47.4%
     - 0%
   * - worst setup slack at SS, ideal clocks, no wires
     - 
     - +130.7 ps

Both columns come from ``make synth-lane`` on lane RTL that was not yet
committed (between commits acfc12a and 1ece07f). Runs at a commit are in the
table of runs. The lane is 1.44 times the planned 54,000 cells and 2.9 times the estimate of
27,000. The planned size is corrected in the floorplan document rather than
padded or cut.

``RANKS_PER_CYCLE`` is 1. A synthesis at 2 was not run, because the RTL is
written for one rank an edge only, and the count at 1 is already above the
estimate, so 2 could only move it further away.
