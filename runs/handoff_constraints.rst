Hand-off constraints against the sign-off constraints
=====================================================

The hand-off SDC of each level and mode (``make handoff``) is the sign-off constraints read on
the extracted final layout at SS and written back with every reference pin and figure resolved.
We compared the two endpoint by endpoint on the final layouts of the partition of commit 671feb8
and the top of a71903e (the layouts of the current commit, rebuilt at eight threads), with the
flow's extraction. Each level, mode and corner was loaded once with the source constraints and
once with the hand-off file, one corner a session, and these were compared:

* the worst setup and hold slack of every endpoint (``report_checks -format end`` with one path
  an endpoint, all path groups)
* the clocks (``report_clock_properties``)
* the unconstrained endpoints and unclocked registers (``check_setup -verbose``)

Clocks and ``check_setup`` agree everywhere, and both files time the same endpoints. At SS every
endpoint's slack is the same to the picosecond. At TT and FF only the port budgets differ:

========= ===== ====== ======= ================ =========== ===============================
level     mode  corner check   endpoints        differing   worst slack, source / hand-off
========= ===== ====== ======= ================ =========== ===============================
dsync_cg  func  SS     setup   11,400           0           +15.82 / +15.82 ps
dsync_cg  func  SS     hold    11,386           0           +42.90 / +42.90 ps
dsync_cg  func  TT     setup   11,400           384         +144.15 / +142.85 ps
dsync_cg  func  FF     hold    11,386           372         +16.99 / +15.68 ps
dsync_cg  shift FF     hold    11,391           373         +16.99 / +15.68 ps
dsync_top func  SS     setup   18,495           0           +16.91 / +16.91 ps
dsync_top func  SS     hold    18,449           0           +35.45 / +35.45 ps
dsync_top func  FF     hold    18,449           322         +13.58 / +13.58 ps
dsync_top shift SS     hold    18,465           0           +35.45 / +35.45 ps
dsync_top shift TT     hold    18,465           620         +23.70 / +23.70 ps
dsync_top shift FF     hold    18,465           620         +13.58 / +10.98 ps
========= ===== ====== ======= ================ =========== ===============================

Rows not shown have no change of worst slack. Every differing endpoint is a port, or a register
or partition pin whose worst path starts at an input port (``scan_out``, ``modK_tdata``,
``apb_prdata``, the ingress and timestamp input registers, the partitions' ``scan_in``).

The cause is the choice of reference pin. A port budget in the sign-off constraints counts from
the register clock pin nearest the mean arrival of its clock, and that pin is chosen again at
each corner loaded. Sign-off, which loads one corner a run, therefore takes a different register
at SS, TT and FF (for the top in mode shift ``u_eth_cdc.storage[1][13]``,
``u_sess_map.entry_id[339]`` and ``u_port7_1.ram_addr[10]``). The hand-off file keeps the one
chosen at SS. A different reference pin shares a different part of the tree with each launching
or capturing register, so the pessimism removed for the common path changes, by up to 21 ps in
the partition and 77 ps at the top (``scan_out[64]``, hold, TT).

The hand-off files are left as they are. At SS, where the budgets were derived and setup binds,
they are exactly the sign-off constraints, and at TT and FF every endpoint still meets timing with
them (worst hold +10.98 ps, at ``u_cg0/scan_in[6]`` in mode shift at FF). The
integration notes say that their TT and FF port slacks differ from sign-off's.

Not compared: sign-off's own extraction (the flow's SPEF was used for both files), and paths
beyond the worst one an endpoint.
