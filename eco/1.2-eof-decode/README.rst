Release 1.2: EOF decode
=======================

Release 1.1's frame parser tested only ``k[3]`` in its ordered-set term, so
an EOF-shaped word with other K flags set (``BC957575`` with
``k = 4'b1001``) ended the frame there with ``code_error``. The interface
defines an ordered set by ``k = 4'b1000``.

- rtl.patch: the ordered-set term requires ``k == 4'b1000``, which makes
  the SOF's own ``k[2:0]`` test redundant.
- tb.patch: two EOF cases with ``k = 4'b1001`` close the ``errors`` run,
  three order cases close the ``order`` run, and tb/README.rst lists them.
  On release 1.1's RTL the ``errors`` run fails with 29 errors.
- patch.tcl: on release 1.1's routed database, an or3_4 of ``k[2:0]`` beside
  each lane's word registers and an and2b_2 at each group of parser loads
  of ``k[3]`` (8 cells), and 54 spare groups (a conb_1 tie and seven gates
  each) in runs of fill cells. Only new cells are legalized and only their
  nets are routed; fill is put back round them.

The run record is runs/release_1_2.rst and the configuration
signoff/xcor-1.2.toml.
