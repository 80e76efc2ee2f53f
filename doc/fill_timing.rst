.. written by scripts/fill_timing.py (make finish-fill-timing) on the finished layout of release 1.4 (final DEF
   sha256 c83fcbadb765), in the release checkout at commit 84f3163; the stage's extraction with the kit's maximum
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

Total net capacitance at ss: 383.9 pF without fill, 459.1 pF with fill (+19.6%).
Total net capacitance at ff: 307.4 pF without fill, 342.0 pF with fill (+11.3%).
Total net capacitance at tt: 342.4 pF without fill, 394.8 pF with fill (+15.3%).
