================================
Narbonne-TME tile-mapping engine
================================

The tile-mapping update engine (block ``tme``) applies batched MAP and UNMAP
commands for 64 KB tiles to the page tables of a desktop GPU, invalidates the
texture translation caches by virtual range, and orders both against sampling
with fences. It is closed on ASAP7 with a seven-layer stack at 850 MHz.

.. toctree::
   :maxdepth: 2

   specification
   interface
   protocol_models
   integration
   release
   design_review
