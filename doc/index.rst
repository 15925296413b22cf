Forsythia-TRK
=============

Forsythia-TRK is the inertially aided carrier-tracking block of a vehicle
GNSS receiver, in IHP SG13G2 at 130.944 MHz.

.. toctree::
   :maxdepth: 2

   specification
   interface
   arithmetic
   budgets
   integration
   design_review
