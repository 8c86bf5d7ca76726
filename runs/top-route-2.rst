Top to the finished layout, with a scan clock tree
===================================================

Run ``top-route-2``: ``make top-route top-eco top-final`` at commit a602470, eight threads, on the views of ``port-route-1``.
The flow is that of ``top-route-1`` with three changes: a tree of its own for ``scan_clk``, a second repair round at global route, and a repair stage on the routed layout (``flow/ibuf_top/eco.tcl``).

Scan clock
----------

In ``top-route-1`` the design repair had buffered ``scan_clk`` as a plain net, and it reached the APB and receive clock muxes about 600 ps after the core mux.
Read on its global-route database with the shift-mode constraints, the APB tree then shifted at 841 ps and the core tree at 479 ps (SS), and hold missed by up to 278 ps from the APB inputs into the APB tree and on the functional paths from core to APB registers.
``flow/ibuf_top/scan_clock.tcl`` takes that net apart and gives ``scan_clk`` a root buffer at its pin, chains of BUFx12f every 60 um to the ten muxes, and a delay chain at each mux, sized from the functional trees' insertion behind each mux.
At the clock tree stage of this run the ten trees' registers see ``scan_clk`` at 520 to 542 ps at SS and 308 to 344 ps at FF:

::

    shift-mode register means, slow: core 542, apb 528, rx0 524, rx1 529, rx2 527, rx3 520, rx4 534, rx5 521, rx6 535, rx7 530 ps
    shift-mode register means, fast: core 344, apb 339, rx0 315, rx1 310, rx2 308, rx3 311, rx4 336, rx5 321, rx6 327, rx7 332 ps

Its fourth round raised the target to the latest branch and delayed the core branch by one more buffer, so the core tree, which set the target, ends 12 ps after it.
The functional D inputs of scan flops take no hold check between registers in shift mode (``constraints/ibuf_top.shift.sdc``, section Functional data), since SE selects SI there; their setup checks and every path from a port keep their checks.

Clock tree
----------

========================================  ===========
Item                                      Clock tree
========================================  ===========
setup, SS                                 +51.1 ps
hold, SS / FF                             +9.5 / +8.5 ps
core insertion, whole hierarchy, SS       439 to 515 ps
core skew, SS                             76 ps
hold buffers                              924 inserted
========================================  ===========

Global route
------------

The global route had no overflow (reserve 0.10, as in ``top-route-1``).
The first repair round inserted 1,801 hold buffers, and after legalizing and routing them again the slow corner missed setup by 41.7 ps and the fast corner hold by 13.2 ps.
The second round, on the routed wires, brought both back:

========================================  ================  ================
Item                                      After round 1     After round 2
========================================  ================  ================
setup, SS                                 -41.7 ps          +7.2 ps
hold, SS                                  +0.5 ps           +10.0 ps
hold, FF                                  -13.2 ps          +9.9 ps
core insertion, whole hierarchy, SS       445 to 558 ps     445 to 558 ps
core skew, SS / FF                        113.5 / 114.8 ps  113.5 / 114.8 ps
hold buffers                              1,917 (2.37%)     2,095 (2.57%)
========================================  ================  ================

Core skew misses the plan's 100 ps at global route, and by more than in ``top-route-1`` (92 ps).
Two things set it. The partition clock pins, balanced to 277 to 301 ps at the clock tree stage, spread to 289 to 339 ps on the routed wires: the pins of ``u_port1``, ``u_port4`` and ``u_port5`` come late, and the design repair has put a BUFx24 (``wire16555``) on the macro tree's net to ``u_port0`` and ``u_port1``.
The top's own registers spread from 439 to 505 ps to 445 to 547 ps; the earliest are read data registers of ``u_bank_p0_b0`` at the west end of the SRAM row, the latest a few crossbar output registers near the die's centre.
Setup and hold are met at global route in spite of it, and the clock tree was not rebuilt in this run.
