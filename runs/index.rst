Runs
====

No synthesis, placement or sign-off run has been made yet.

========  =====  =====  ===  ====  ========  =========  ====
Run       Stage  WNS    TNS  Hold  Overflow  DRC count  Area
========  =====  =====  ===  ====  ========  =========  ====
========  =====  =====  ===  ====  ========  =========  ====

The lint check in ``make ci`` was seen to fail (exit 2) on a copy of the RTL with a semicolon removed from ``ibuf_xbar``.
