Kasese-TSC
==========

Kasese-TSC is the tensor-slice prefetch and eviction controller of a four-core
NPU's shared L2, built as one flat ASAP7 block at 1.2 GHz.

.. toctree::
   :maxdepth: 2

   specification
   interface
   models
   design_review
   pin_order
   integration
   testbench
   checks
