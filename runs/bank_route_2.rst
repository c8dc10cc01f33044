Bank partition, second route
============================

This run takes ``wmb_bank`` through the same flow as `bank_route_1
<bank_route_1.rst>`_ (floorplan, netlist and settings unchanged) with one
change in its constraints: the data-array inputs (``da_req_credit``,
``da_rsp_valid``, ``da_rsp_data*``) carry a minimum input delay of -25 ps
instead of 0, in both modes. At the top these ports join the partition's pins
by abutment and count from the mean clock arrival of the top's own registers;
the extra hold delay behind them widens the window in which the partition's
clock edge meets both input and output hold there (`top_route_4
<top_route_4.rst>`_). It ran in ``build/wmb_bank/pnr`` at 8 threads on commit
``8cc7e07``.

Before this change the flow rebuilt the first route on this machine from the
committed files, with the same figures as before (37,666 cells, hold buffers
6.5%), and sign-off passed it again (`signoff_bank_2 <signoff_bank_2.rst>`_).

==========================  ===============  ===============
Figure (router, final)      First route      Second route
==========================  ===============  ===============
Cells                       37,666           38,463
Cell area                   6,093.2 um2      6,145.5 um2
Utilization                 53.9%            54.2%
Hold buffers                6.5%             7.4%
SLVT share                  3.3%             3.7%
Setup, func SS              +31.6 ps         +37.2 ps
Hold, func and shift FF     +4.5 ps          +1.7 ps
Route violations            0                0
==========================  ===============  ===============

The first route's figures are the router's on its rebuild. The 797 added
cells are the hold delay behind the data-array inputs; the hold-buffer share
stays under the specification's 8%.

Sign-off
--------

The whole sign-off run of this layout is recorded in `signoff_bank_3
<signoff_bank_3.rst>`_.
