=====================================================
r08: one layout signed off at 1.125 and 1.25 GHz
=====================================================

Commit 9cb3e5a closes the layout at 800 ps with the RTL of release 1.0. It
holds the two configurations of section 12 of the specification, the SLVT
clock tree, the ECO stage that pads hold ends under 12 ps, and the supply
mesh with stacks at the row ends beside the macros and full M8 to M9 arrays.
``make signoff SIGNOFF_RECORD=1`` built the layout in a clean checkout of
that commit (196 s) and ran the whole 1.125 GHz configuration with 8
threads. To save an hour, the whole 1.25 GHz configuration was run with
``--record`` at the same time, with 5 threads, in a second checkout of the
same commit on a copy of that build folder, and the make was stopped before
its own 1.25 GHz step. Both runs read the same GDS and DEF.

.. code-block:: text

   signoff run signoff/ndola_dnr.toml --out build/signoff/ndola_dnr -j 8 --record
   PASS  slack        39 of 39 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 107 of the die's 532 windows; --seed draws others
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS ndola_dnr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff run signoff/ndola_dnr_1250.toml --record --out build/signoff/ndola_dnr_1250 -j 5
   PASS  slack        39 of 39 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS ndola_dnr_1250: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The following table compares release 1.0 with both grades of this run.
Timing, power and static drop rest on the typical-only SRAM views and are
estimates.

=============================== ================ ================ ================
Figure                          r06, 1.125 GHz   r08, 1.125 GHz   r08, 1.25 GHz
=============================== ================ ================ ================
verdict                         PASS             PASS, 28 checks  PASS, 28 checks
setup slack, slow corner        +11.9 ps         +100.8 ps        +12.0 ps
hold slack, fast corner         +7.3 ps          +9.8 ps          +9.8 ps
latest clock sink / skew        341.4 / 36.8 ps  310.2 / 31.5 ps  310.2 / 31.5 ps
static drop VDD, VSS            1.75%, 1.87%     1.27%, 1.55%     1.41%, 1.72%
power, workload, typical        90.7 mW          91.5 mW          101.4 mW
leakage, slow corner            1.41 mW          1.52 mW          same layout
cells after synthesis / placed  76,900 / 87,054  79,076 / 90,332  same layout
utilization / SLVT share        52.1% / 0%       52.7% / 0.4%     same layout
=============================== ================ ================ ================

The project's checks were run on a build of the same layout with the
scripts of commit 3d3ca88, whose check of the views repairs the models and
compares clock-to-output arcs by their latest and earliest arrivals (the
checkout of 9cb3e5a still compared the worst-slack path, and failed on
``s_axis_tready``). They passed for both grades: clock insertion 310.2 ps
and skew 31.5 ps with the macro clock pins under the constraints of
either grade, utilization 52.7% and 0.4% SLVT (318 clock buffers), the
scan shift through all eight chains of the final netlist, the four-state
reset check (30 checks), and the check of the views (601 arcs a corner
within 1.0 ps, largest 0.63 ps, under either grade's constraints, abstract
equal to the DEF). The ECO stage raised the worst hold at the fast corner
from 4.4 to 12.0 ps with the flow's extraction and gave back setup from
12.1 to 6.8 ps at the slow corner (``eco.txt``).

Before routing, the placed design met 800 ps with +11.6 ps after the
placement's repair. Before that repair 117 endpoints failed, worst the
level-1 reader's window FIFO count (-132.6 ps), then the output FIFO count
from ``m_axis_tready`` and the tensor products (``placed_paths.txt``). The
routed worst setup endpoints of the flow are the tensor's partial sums
from the products and the output FIFO pointer from ``m_axis_tready``
(``worst_paths.txt``). The worst SRAM path class is the reset fan-out to
the level-2/3 store's data pins, +16.5 ps at 800 ps
(``read_cycle_paths.txt``). Next to try, should the faster grade need more
margin, are the cuts that the plan named: the partial-product reduction
apart from the tensor's final add, and a register stage behind
``m_axis_tready``.

Not checked: DRC outside the sampled windows of the two runs, LVS of
devices, for which the kit has no deck, and capture mode, which no
constraint times. The SRAM power is the specification's fixed figure on
top of their typical Liberty view.
