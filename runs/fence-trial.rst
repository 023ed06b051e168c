Fence-context trial synthesis
=============================

The slice was synthesized at the slow corner with ``FENCE_CONTEXTS`` at 8 and 24, next to the
first synthesis of the slice at 16, to choose the count that comes nearest the estimate of 21,000
cells. The RTL was that of commit 393b63d, with the parameter's default changed in a copy under
the build folder, and the flow settings of ``flow/qps_slice/config.mk``. Cells were counted with
``scripts/count_cells.tcl`` on ``1_synth.odb``.

.. code-block:: text

   FENCE_CONTEXTS  8: cells 25760 counted 24085 buffers 1668 ties 7 macros 5
   FENCE_CONTEXTS 16: cells 29618 counted 27607 buffers 2005 ties 6 macros 5
   FENCE_CONTEXTS 24: cells 33111 counted 30837 buffers 2268 ties 6 macros 5

"Counted" leaves out buffers and ties. Each context costs about 440 cells, so no count in the
accepted range of 8 to 24 reaches 21,000. ``FENCE_CONTEXTS`` is set to 8, the nearest, and the
slice stays about 15% over the estimate. The rest of the slice was not padded or cut.

The largest blocks behind the excess were the input FIFO of 165-bit descriptors (3,441 cells) and
the 128 next pointers of the hold buffer. Per-entry clock gates in the FIFOs, which replace the
enable multiplexers, followed in the next commit. The counts after that change are in the run
table.
