r08 Scan ends, net names and shift constraints
==============================================

RTL as r07. The whole sign-off run on r07 could not read its final netlist or
parasitics, and shift mode missed hold:

- Each buffer of the ``scan_en`` and ``test_mode`` trees had an output net of
  its own name. Yosys refused the netlist (``Cannot add cell
  `\scan_en_tree_0_0' because a signal with the same name was already
  created``) and the parasitics check found 2,459 nets without parasitics.
- ``scan_out[29:31]`` missed output hold by up to 121 ps in shift mode, since
  those chains ended on fabric flops, whose tree is about 170 ps shorter than
  the core tree against which ``scan_out`` is timed.
- The handshake crossings failed hold by up to 227 ps in shift mode, where
  both clocks are timed together, and the reset synchronizers failed removal
  by up to 66 ps.

Fixes: tree and clock-pad nets carry a ``_y`` suffix; chains run from fabric
to core flops and end on a core flop, through an AND gate with ``test_mode``;
the shift constraints hold both resets released and leave functional
crossings into D pins unchecked for hold (reasons in the constraints).

Checks on r08:

=====================================  ==========================================
check                                  result
=====================================  ==========================================
sign-off equivalence                   pass
``make equiv``                         pass
``make scan-shift``                    pass, 23,602 flops in chains of 737 and 738
``make xcheck-netlist``                pass, ``scan_out`` now low in functional mode
sign-off structure                     fail, 60 constant and 133 unread port bits
                                       that the interface fixes, not yet listed
sign-off crossings                     fail, ``rst_n`` and ``hresetn`` reach 3,249
                                       registers directly
=====================================  ==========================================

The crossing failure came from synthesis: the reset bypass
``test_mode ? rst_n_in : held`` was built as an OA222 with the consensus term
``rst_n_in | held``, through which the pin still reaches the registers with
``test_mode`` at 0. The whole run was stopped in its constraint audit to start
r09.
