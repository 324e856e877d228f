=====================================================
Stricter antenna probe: the seven gates of rebuild 7
=====================================================

The stricter copy of the kit's antenna deck, in which a diode counts for a gate only where it joins the gate's
net at the layer judged, marked seven gates in the top's final GDS of the seventh rebuild (variant ``spare``,
:doc:`make_signoff_7`), at cumulative ratios of 200.05 to 217.74 against the Ant.b limit of 200. We identified
them from the probe's report database and the final databases of both levels. The deck was not run again and no
flow stage was run.

Gates
=====

Six are input pins of SRAM macros (``RM_IHPSG13_1P_1024x64_c2_bm_bist``) and one is a hold delay cell on a top
input port. Four lie inside ``dep_partition`` (the report places them in that GDS cell, in the partition's own
frame), so each partition copy holds them: 16 physical gates. Each net has two pins, its driver and the marked
gate, and none has an antenna diode or crosses a partition boundary.

.. list-table::
   :header-rows: 1

   * - level
     - gate
     - net, driver
     - ratio
     - first layer over 200
   * - partition
     - ``g_bank[0].u_bank.u_sram/u_macro`` ``A_ADDR[9]``
     - ``net6847``, ``place6847`` (buf_2), 309 um
     - 217.74
     - Metal4
   * - top
     - ``u_img_buffer.g_buffer[0].u_sram.u_macro`` ``A_ADDR[6]``
     - ``net11582``, ``wire11584`` (buf_8), 804 um
     - 207.76
     - Metal4
   * - top
     - ``u_img_buffer.g_buffer[1].u_sram.u_macro`` ``A_DIN[42]``
     - ``net9294``, ``place9295`` (buf_4), 447 um
     - 205.70
     - Metal4
   * - partition
     - ``g_bank[1].u_bank.u_sram/u_macro`` ``A_BIST_ADDR[9]``
     - ``net8734``, ``place8734`` (buf_4), 489 um
     - 202.63
     - Metal3
   * - partition
     - ``g_bank[0].u_bank.u_sram/u_macro`` ``A_BIST_ADDR[5]``
     - ``net8756``, ``place8756`` (buf_4), 492 um
     - 202.32
     - Metal4
   * - partition
     - ``g_bank[1].u_bank.u_sram/u_macro`` ``A_DIN[53]``
     - ``net7003``, ``place7003`` (buf_2), 313 um
     - 201.99
     - Metal2
   * - top
     - ``hold12094`` (``sg13g2_dlygate4sd3_1``) ``A``
     - ``evt_tdata[36]``, the top's input port, 98 um
     - 200.05
     - Metal3

Cause
=====

On the six SRAM nets the only diffusion is the driving buffer's drain, and the route joins it to the gate only
through Metal4 (``A_BIST_ADDR[9]``, ``A_DIN[53]``) or Metal5 (the other four). Below that layer the gate side is
a long run from the macro's Metal2 pin, 80 to 192 um of Metal2 on the partition nets and 176 um of Metal3 on
``net9294``. The macro's own metal behind the pin (the LEF's ``ANTENNAPARTIALMETALAREA``) adds 8.9 to 68.0 of
ratio. For ``A_ADDR[9]`` of the partition, the gate side carries 140.8 on Metal2 (61.1 of it inside the macro),
7.4 on Metal3 and 68.6 on Metal4, and the driver joins through a 2.8 um Metal5 hop. Without the macro's own
metal every one of the six would be under 200 (133 to 196). The kit's deck sees the drain anywhere on the net
and applies the Ant.e limit, so it passes them.

``evt_tdata[36]`` runs 48 um on Metal3 and 59 um on Metal2 from the west-edge port to the hold buffer. Its
driver is outside the top, and the top's diode steps guard only partition inputs and the gates that a partition
drives, so no diffusion is on the net at any layer.

The flow's own antenna reports of the final stages (``eco_antennas.log`` and ``eco_spare_antennas.log`` of the
top, ``eco_antennas.log`` and ``drt_antennas.log`` of the partition) name none of these nets, since OpenROAD
reads no antenna values inside the SRAM views.

Weaknesses and what was not done
================================

- Every SRAM input with a long lower-metal approach has a thin margin under the strict reading; these six are
  only the ones over 200. Other SRAM pins were not surveyed.
- Top inputs that drive a gate directly carry no diode. Only ``evt_tdata[36]`` is over 200.
- No fix was tried. A diode beside each SRAM input pin, and one beside each top input port's first gate, would
  be the direct ones; the kit's deck and sign-off pass the layout as it is, and a ratio up to 220 may stand.
- The route lengths come from the level's ``6_final.def`` traced with default wire widths and square via pads;
  they agree with the probe's per-layer ratios within 0.4. The probe's GDS was not compared with the build's
  by content, and the four partition copies were not probed one by one.
