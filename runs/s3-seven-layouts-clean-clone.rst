s3: the seven layouts from a clean clone, and the constraints' sourced files
=============================================================================

In a clean clone of 509979c, with the change that 2ce6087 then committed (every
stage hashes the files that its SDC sources) applied to it, ``make
signoff-layouts`` built all seven layouts from the RTL: synthesis of the frozen,
patched and fixed RTL, the five earlier revisions, the spare layout and the
metal-only ECO on it. make -n had first stopped on the ECO's start database,
which only the spare layout's own make builds; e9c4b09 made those files depend on
that make. The run took 34 minutes at the pinned 8 threads (4 for the ECOs), and
its largest process held 3.4 GB. It ran beside the sign-off of m2 at ``-j 7``.

Every final DEF came out as the one on record:

.. list-table::
   :header-rows: 1

   * - Revision
     - Final DEF (MD5, first 8 digits)
     - On record
   * - ``dpe``
     - ``8a7a44f3``
     - r5, g3
   * - ``dpe-eco``
     - ``0c90fa56``
     - e3, g3
   * - ``dpe-fix``
     - ``4be7d851``
     - f9 and f10, g3
   * - ``dpe-eco-fix``
     - ``4b8784ea``
     - f9 and f10, g3
   * - ``dpe-1100``
     - ``5c53bec5``
     - g1, g3
   * - ``dpe-1100-spare``
     - ``86f4ff74``
     - s2
   * - ``dpe-1100-metal``
     - ``32aad6a8``
     - m1, m2

So the new spares stage, the placement script's choice of start stage, the
explicit list of release 1.1's patches and the wider stage hashes left the five
earlier layouts as they were. After 1865e27 added the slew round to the metal-only
engine (run m2), the same clone rebuilt the metal layout with the new engine
files to ``208232dd``, the DEF of m3, byte for byte as in the working build.

Then one comment line was added at the end of ``constraints/func.sdc`` and ``make
place-1100`` was run again. Before 2ce6087 the grade's stages hashed only
``constraints/func_1100.sdc``, which sources ``func.sdc``, so this would have
changed nothing. Now:

.. code-block:: text

   synth: inputs changed
   synth: running, log in build/dpe_1100/synth/synth.log
   place: inputs changed
   place: running, log in build/dpe_1100/place/place.log
   place: 34 s, exit 0

The line was then taken out again. The clone's sign-off was not run; the release
run of all seven revisions is still to come (see the design review, R32).
