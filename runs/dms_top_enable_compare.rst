Stream port enable: leaf gates against enable muxes
===================================================

The load enable of the stream's port registers (``port_load``, the OR of
``m_axis_tready`` and the inverted valid flag) can reach the 292 gated port
registers through leaf clock gates or through an enable mux at each register's
D input. Both forms were timed on the top of run top-p8 after global route
(flow of commit 156dcad), at SS in high mode, with the functional constraints
and global route parasitics, by ``make compare-enable`` at commit 5433e1e.

Method
------

``make compare-enable`` runs ``flow/dms_top/enable_compare.tcl`` in one
OpenROAD session on 4 threads with only the slow corner loaded. The clock
gates are read without their arc condition, as the project's timing scripts
read them. The database is read and never written.

The session first reports the leaf gates as the flow built them. Run top-p8 has
ten gates (``u_out_packer.u_port_gate.u_icg_leaf0`` to ``leaf9``,
ICGx5_ASAP7_75t_SL), each with 18 to 30 registers. The enable reaches them
through ``input8774``, the OR cell ``_44717_`` and two repair buffers
(``u_icg_leaf5`` sits on the OR cell's own net).

It then builds the mux form in memory:

- each gate is replaced by a buffer of its clock driver's master
  (BUFx24_ASAP7_75t_L) in the same place, on the same clock and leaf nets;
- each register's D is driven by AO22x1_ASAP7_75t_SL (enable and data, inverted
  enable and held value), and the held value comes from an INVx1 on QN, since
  the SDFH cells have no Q output. SI, SE and CLK are left as they were;
- the enable tree keeps the flow's nets up to the gates' ENA pins, adds one
  BUFx4f in each gate's place, and below them 19 clusters of at most 16
  registers within 30 um, each with a BUFx4f and an INVx3 at its centre;
- the new cells are legalized (``detailed_placement``), the changed nets are
  routed by an incremental global route, and parasitics are estimated again
  from the global route.

Equivalence is checked in the session on the built netlist. For each of the
292 registers, D is evaluated through the Liberty functions of the cells in
its cone, from the enable source net ``_11815_``, the register's old data net
and its QN net, for all eight combinations. D must equal the data with the
enable high and the held value with it low, and the SI, SE and CLK nets must be
unchanged. Every register passed::

    equivalence: 292 registers load their data with the enable high and hold with it low

With a buffer in place of the inverter on QN (``COMPARE_HELD_CELL=BUFx2_ASAP7_75t_SL``)
the check stopped at the first register::

    FAIL enable_compare: u_out_packer.m_axis_tdata\[3\]$_DFF_P_: enable 0, data 0, held 0 gives D 1, not 0

Results
-------

.. list-table:: Run top-p8 at global route, SS, high mode (make compare-enable, commit 5433e1e)
   :header-rows: 1

   * - Figure
     - Leaf gates
     - Enable muxes
   * - Worst enable slack (gate ENA, mux select)
     - +17.8 ps (``u_icg_leaf6``)
     - -56.9 ps (``port_select246/A1``)
   * - Worst port register slack at D
     - +7.9 ps (``m_axis_tdata[19]``, data path)
     - -56.9 ps (``m_axis_tdata[246]``, enable path)
   * - Cells added
     - 0
     - 632 (57.0 um2)
   * - Clock at the 294 port registers
     - 590.6 to 694.4 ps, mean 615.4
     - 583.2 to 698.6 ps, mean 605.7
   * - Largest deviation from the mean (limit 50 ps)
     - 78.9 ps (``m_axis_tvalid``)
     - 92.9 ps (``m_axis_tdata[30]``)

The leaf gates have more slack: 74.7 ps more at the enable and 64.8 ps more at
the worst port register. The enable slack at the ten gates ranged from +17.8
to +71.6 ps. The merged mode of the flow read +39.6 to +93.4 ps on the same
database. The 21.8 ps between the two modes is the same at every gate and was
not traced.

The gate's path ends at its enable, which is set up against the gate's own
clock pin::

     4    7.9   22.8   32.9 1370.4 v _44717_/Y (OR2x6_ASAP7_75t_SL)
     4   19.6   20.1   29.8 1400.2 v rebuffer10428/Y (BUFx10_ASAP7_75t_SL)
                70.0   21.3 1421.5 v u_out_packer.u_port_gate.u_icg_leaf6/ENA (ICGx5_ASAP7_75t_SL)
                11.6    0.4 1479.7 ^ u_out_packer.u_port_gate.u_icg_leaf6/CLK (ICGx5_ASAP7_75t_SL)
                      -43.5 1439.3   library setup time
                              17.8   slack (MET)

The mux needs two more buffer levels to reach 584 select pins along the band,
and they cost more than the gate's lead and setup::

     5   22.6   19.4   34.1 1404.9 v rebuffer10429/Y (BUFx10_ASAP7_75t_L)
     8   16.0   42.1   90.1 1495.0 v u_out_packer.port_trunk2/Y (BUFx4f_ASAP7_75t_SL)
    16   11.0   28.1   35.2 1530.2 v u_out_packer.port_enable15/Y (BUFx4f_ASAP7_75t_SL)
     1    0.8   15.6   29.8 1560.0 v u_out_packer.port_select246/Y (AO22x1_ASAP7_75t_SL)
                26.1    1.0 1516.8 ^ u_out_packer.m_axis_tdata[246]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                      -16.8 1503.1   library setup time
                             -56.9   slack (VIOLATED)

The enable tree of the mux form was built by hand in three forms, and only the
last is in the script. The first form had one buffer for each gate's registers
and a NOR2 and AO21 at each register, so that the enable passed two cells. One
gate's registers lay far apart behind repair buffers on its leaf, and its
enable net took 83 fF, which gave -151.3 ps. The second form had clusters
hung straight on the gates' enable nets, which loaded the repair buffer with
52 fF along the band (-80.3 ps). The trunk buffers of the third form brought
it to -56.9 ps. The mux form was not repaired by ``repair_timing``, while the
gates' enable went through the flow's repairs, so -56.9 ps is not the best
that the mux form can reach.

Port register clocks
--------------------

Both forms miss the 50 ps window at global route. The ungated
``m_axis_tvalid`` register arrives at 694.4 ps, 78.9 ps after the mean, and
``m_axis_tdata[163]`` at 590.6 ps. In the mux form the latest is
``m_axis_tdata[30]``, behind two repair buffers on the leaf of the former
``u_icg_leaf0``. The balancing step
aligns early port registers only, and on placement parasitics. The mux form's
BUFx24 leaves are about 10 ps faster than the gates, so its mean moves earlier
and ``m_axis_tvalid`` is further out.

What was not checked
--------------------

Only the slow corner was loaded, so hold was not compared. The mux form adds
hold paths from ``m_axis_tready``, whose minimum input delay is 0, and from
each register's QN to its own D. Neither form was detailed-routed or extracted.
The enable slack of both forms counts from ``u_seam_store_1_w.g_position[3].low[6]``,
the register nearest the mean clk_core arrival that the constraints chose, so
the shift of the port registers' mean in the mux form does not move it.

The script stops with a FAIL line when it finds no gate, no register or no
path report. On the placed database of run top-p8, which has no leaf gates
yet, it stopped as it must::

    FAIL enable_compare: no leaf clock gate u_out_packer.u_port_gate.u_icg_leaf* in .../3_place.odb

After the register search moved into the tree script and both forms' reports
into one procedure (commit 1f088bc), the same command on the same database gave
the same figures: +17.8 ps against -56.9 ps of enable slack, and 78.9 ps against
92.9 ps from the mean.
