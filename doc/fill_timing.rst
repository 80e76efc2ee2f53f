.. written by scripts/fill_timing.py (make finish-fill-timing) on the finished layout of release 1.4 (final DEF
   sha256 4f66a0f350f3), in the release checkout at commit 5372642; the stage's extraction with the kit's maximum
   and minimum RC rules, of the layout before its metal fill (placed.odb) and with it (finish.odb)

.. list-table:: Worst slack (ns) without and with the metal fill, on the kit's RC rules
   :header-rows: 1

   * - mode
     - corner
     - setup without fill
     - setup with fill
     - change
     - hold without fill
     - hold with fill
     - change
   * - func
     - ss
     - +0.984
     - +0.754
     - -0.230
     - +0.324
     - +0.392
     - +0.068
   * - func
     - ff
     - +5.374
     - +5.374
     - +0.000
     - +0.123
     - +0.133
     - +0.010
   * - shift
     - ss
     - +22.370
     - +22.392
     - +0.022
     - +0.521
     - +0.487
     - -0.034
   * - shift
     - ff
     - +22.845
     - +22.849
     - +0.004
     - +0.142
     - +0.152
     - +0.010
   * - capture
     - ss
     - +19.524
     - +19.100
     - -0.424
     - +0.521
     - +0.487
     - -0.034
   * - capture
     - ff
     - +22.845
     - +22.849
     - +0.004
     - +0.142
     - +0.152
     - +0.010

Total net capacitance at ss: 383.9 pF without fill, 447.8 pF with fill (+16.6%).
Total net capacitance at ff: 307.4 pF without fill, 334.0 pF with fill (+8.6%).
Total net capacitance at tt: 342.5 pF without fill, 383.9 pF with fill (+12.1%).
