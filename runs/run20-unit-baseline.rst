Run 20: unit sizes before the stencil upgrade
=============================================

Commit c6770d3, ``make unit-sizes``, Yosys 0.69 with ``read_slang
--best-effort-hierarchy`` and ``synth_ecp5 -nowidelut -noflatten``.

The growth limit of the upgrade is measured per unit, so the synthesis
keeps the hierarchy. With the default ``read_slang`` every module but the
memory unit was flattened into the top level, and the report had no
per-unit figures, which is why the flow script reads the design with
``--best-effort-hierarchy``. Keeping the hierarchy stops optimization
across module boundaries, so these figures differ slightly from the flat
synthesis of the release (for example 26,449 LUT4 against 25,770 in total)
and are compared only with the same flow.

The same flow at commit 80906ee, before the Gray-code encoder and decoder
became modules of their own, gave 2,040 LUT4 for post-processing against
2,052 here. The commit before the upgrade's RTL is c6770d3, so its figures
are the baseline.

::

    unit_sizes: span pipeline 0  LUT4 total 2844, TRELLIS_FF 4564, DP16KD 18, MULT18X18D 6
    unit_sizes: span pipeline 1  LUT4 total 2859, TRELLIS_FF 4564, DP16KD 18, MULT18X18D 6
    unit_sizes: span pipeline 2  LUT4 total 2859, TRELLIS_FF 4564, DP16KD 18, MULT18X18D 6
    unit_sizes: span pipeline 3  LUT4 total 2859, TRELLIS_FF 4564, DP16KD 18, MULT18X18D 6
    unit_sizes: post-processing  LUT4 total 2052, TRELLIS_FF 2561, DP16KD 12, MULT18X18D 6

Pipeline 0 has 15 LUT4 fewer than the other three. The cause was not
looked into, and each pipeline is held against its own baseline.
