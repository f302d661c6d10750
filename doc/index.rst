=============
Lyttelton-AMO
=============

Lyttelton-AMO is the non-fetching remote atomic unit of the NIC, built in
ASAP7 at 1.0 GHz as a top level and eight hardened banks.

.. toctree::
   :maxdepth: 2

   specification
   interface
   model_checking
   design_review
   integration
