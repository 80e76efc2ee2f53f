.. written by scripts/fill_timing.py (make metal-fill-timing) on the layout of release 1.5 (final DEF sha256
   d1f8146a93fc), in the release checkout at commit 6ed29a9; the stage's extraction with the kit's maximum and
   minimum RC rules, of the routed layout before its fill was mended (routed.odb) and with it (metal.odb)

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
     - +0.731
     - -0.253
     - +0.324
     - +0.414
     - +0.090
   * - func
     - ff
     - +5.372
     - +5.372
     - +0.000
     - +0.123
     - +0.140
     - +0.017
   * - shift
     - ss
     - +22.369
     - +22.380
     - +0.011
     - +0.516
     - +0.481
     - -0.035
   * - shift
     - ff
     - +22.843
     - +22.846
     - +0.003
     - +0.141
     - +0.154
     - +0.013
   * - capture
     - ss
     - +19.526
     - +19.020
     - -0.506
     - +0.516
     - +0.481
     - -0.035
   * - capture
     - ff
     - +22.843
     - +22.846
     - +0.003
     - +0.141
     - +0.154
     - +0.013

Total net capacitance at ss: 383.9 pF without fill, 459.2 pF with fill (+19.6%).
Total net capacitance at ff: 307.4 pF without fill, 342.1 pF with fill (+11.3%).
Total net capacitance at tt: 342.5 pF without fill, 394.9 pF with fill (+15.3%).
