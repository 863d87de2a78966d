Run 14: the build repeats
=========================

Runs 11 and 12 gave the same figures from two clean clones, but the database
checksums that the flow's log prints differed from synthesis on. To find
where, commit ``446e9c8`` was cloned at two paths of different length
(``.../repeat/a/kulan-ddrc`` and ``.../repeat/bb/x/kulan-ddrc``), each with
``build/`` linked to an empty folder, and ``make synth``, ``make floorplan``
and ``make place`` ran in both side by side, four threads each.

Every output was compared stage by stage. Text files were compared as they
stand and again with each clone's path replaced by a placeholder. Each
database was read in OpenROAD and written out as DEF, Verilog and a list of
its properties, and the bytes that differ were listed after the clone path
was taken out.

============================================ ================= ==============================
output                                       as written        clone path replaced
============================================ ================= ==============================
``1_1_yosys_canonicalize.rtlil``             differs           equal
``1_2_yosys.v``                              14,607 lines      equal
``.sdc`` files, macro and pin scripts        equal
synthesis reports                            equal
``1_synth.odb``, ``2_*.odb``, ``3_*.odb``    57 bytes longer   19 string lengths differ
DEF and Verilog of those databases           equal
============================================ ================= ==============================

The first difference is a path, in the first file that synthesis writes::

    < attribute \src "/var/cache/kulan-ddrc/repeat/a/kulan-ddrc/rtl/ecc_decode.v:2.1-98.10"
    > attribute \src "/var/cache/kulan-ddrc/repeat/bb/x/kulan-ddrc/rtl/ecc_decode.v:2.1-98.10"

Yosys keeps the source position of each object, with the absolute path of
its RTL file, and OpenROAD stores the 19 file names as properties of the
block when it reads the netlist (``src_file_0`` to ``src_file_18``). Every
later database copies them. The netlist, the placement, the reports and the
figures are equal in the two clones, so only a stored path differs, and
no time stamp. The netlist does not depend on the thread count or on any
hash order here.

Two ways to make the databases equal were tried on fresh pairs of clones
through placement. ``SYNTH_REPEATABLE_BUILD = 1`` made every database equal,
but it also changed the netlist (41,381 cells against 41,331), so it would
give another layout than release 1.1. A hook after synthesis that makes the
19 stored names relative to the project also made every database equal, and
left the DEF and Verilog of the placed database unchanged. Neither is in the
flow of release 1.2, whose layout is release 1.1's; the hook can come with
the next change of the layout.

Routing, the ECO and the GDS were not repeated in this run. Runs 11 and 12
had already given equal figures through sign-off from two clones.
