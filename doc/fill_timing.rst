.. written by scripts/fill_timing.py (make finish-fill-timing) on the finished layout of release 1.4 (final DEF
   sha256 1bdbc6280e3e), in the release checkout at commit 658bb8f; the stage's extraction with the kit's maximum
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
     - +0.749
     - -0.235
     - +0.324
     - +0.392
     - +0.068
   * - func
     - ff
     - +5.372
     - +5.373
     - +0.001
     - +0.123
     - +0.134
     - +0.011
   * - shift
     - ss
     - +22.369
     - +22.391
     - +0.022
     - +0.516
     - +0.482
     - -0.034
   * - shift
     - ff
     - +22.843
     - +22.847
     - +0.004
     - +0.141
     - +0.151
     - +0.010
   * - capture
     - ss
     - +19.526
     - +19.106
     - -0.420
     - +0.516
     - +0.482
     - -0.034
   * - capture
     - ff
     - +22.843
     - +22.847
     - +0.004
     - +0.141
     - +0.151
     - +0.010

Total net capacitance at ss: 383.9 pF without fill, 447.8 pF with fill (+16.6%).
Total net capacitance at ff: 307.4 pF without fill, 333.9 pF with fill (+8.6%).
Total net capacitance at tt: 342.4 pF without fill, 383.8 pF with fill (+12.1%).
