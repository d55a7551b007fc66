.. ----------------------------------------------------------------------
.. integration_supplies.rst   Supply pins of the abstract LEF
.. ----------------------------------------------------------------------

.. Generated from build/views/poteau_memc.lef of run r21 by
   python3 scripts/pin_table.py --run r21 build/views/poteau_memc.lef doc/integration_pins.rst doc/integration_supplies.rst
   Edit the script, not this file.

===  ======  =====  ======  ==========  ==========  ==============  =============  ================
Pin  Use     Layer  Straps  Width (um)  Pitch (um)  First centre x  Last centre x  y span (um)
===  ======  =====  ======  ==========  ==========  ==============  =============  ================
VSS  ground  M7     24      0.544       10.800      3.160           251.560        2.151 to 181.449
VDD  power   M7     24      0.544       10.800      4.248           252.648        2.151 to 181.449
===  ======  =====  ======  ==========  ==========  ==============  =============  ================
