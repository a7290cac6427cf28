.. ==========================================================================
.. place-01.rst : first placement of the full netlist
.. ==========================================================================

========
place-01
========

The first full netlist (one lane, 56,151 cells) was placed on the designed
floorplan. The domain script reported only 9,154 cells in the switched
region and 47,385 instances on VDD_AON::

    domains: 9154 cells in region ERI
    domains: 14185 instances on VDD_ERI, 47385 on VDD_AON

Flat synthesis named 45,416 combinational cells ``_N_`` with no instance
path, so the layout could not tell which domain they belong to, and logic of
both domains could also have been merged across the border.

Synthesis now keeps ``eri_aon`` and ``eri_core`` apart with the ports of
the RTL and writes flat names that begin with the instance path. The next
run sorted the cells as intended.

==========================  ===========  ==========
Figure                      place-01     place-02
==========================  ===========  ==========
Cells in region ERI         9,154        52,862
Instances on VDD_ERI        14,185       57,893
Instances on VDD_AON        47,385       3,886
==========================  ===========  ==========
