==========
Khella-CPE
==========

Khella-CPE is the per-port context prefetch engine of a 400G SmartNIC, built
in ASAP7 at 893 MHz as eight copies of one bank partition beside common top
logic.

.. toctree::
   :maxdepth: 2

   interface
   plan
   integration
   budgets
   pins_cpe
   pins_cpe_bank
   design_review
