.. written by scripts/fill_timing.py (make finish-fill-timing) on the finished layout of release 1.6 (final DEF
   sha256 9decb10d1a34), in the release checkout at commit 62de076; the stage's extraction with the kit's maximum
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
     - +0.621
     - +0.533
     - -0.088
     - +0.311
     - +0.428
     - +0.117
   * - func
     - ff
     - +5.298
     - +5.306
     - +0.008
     - +0.120
     - +0.124
     - +0.004
   * - shift
     - ss
     - +22.276
     - +22.417
     - +0.141
     - +0.311
     - +0.428
     - +0.117
   * - shift
     - ff
     - +22.851
     - +22.874
     - +0.023
     - +0.115
     - +0.121
     - +0.006
   * - capture
     - ss
     - +16.898
     - +16.192
     - -0.706
     - +0.311
     - +0.428
     - +0.117
   * - capture
     - ff
     - +22.851
     - +22.874
     - +0.023
     - +0.115
     - +0.121
     - +0.006

Total net capacitance at ss: 383.8 pF without fill, 451.8 pF with fill (+17.7%).
Total net capacitance at ff: 306.9 pF without fill, 338.2 pF with fill (+10.2%).
Total net capacitance at tt: 343.8 pF without fill, 390.4 pF with fill (+13.6%).
