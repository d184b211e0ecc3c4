Slice placement: setup repair and the scan enable
=================================================

The first placement of the slice ran the stock placement steps alone (global
placement, port buffers, resizing, legalization), with no setup repair. Its
placed timing at SS, with the functional constraints as sign-off reads them,
missed the period by almost half:

.. code-block:: text

   cells 56128 (without taps), cell area 7098 um2, macro area 66912 um2, utilization 54.1%
   worst slack max -318.7
   tns max -17703.5
   g_channel[0].u_channel.head_key[82]$_DFF_P_/D  625.35  944.09 -318.74 (VIOLATED)
   g_channel[0].u_channel.g_entry[6].u_compare.match$_DFF_P_/D  624.20  940.90 -316.70 (VIOLATED)

The worst path ran from the input key register ``in_key[82]`` to the head
register of channel 0 through nine buffer and inverter stages that the
placer's slew repair had strung along the wire. The second ran from an entry
SRAM through the masked compare to its match register, which sat far from the
comparator. Neither is a fault of the RTL: the placed netlist had simply not
been repaired for setup. In the flow's own view the scan enable was worse still
(SE pins at -358 ps), because its 428 ps input budget and a tree over 6,500 scan
flops were timed at the functional period.

Two changes followed. The placement now ends with the stock flow's setup repair
step (``3_6_place_repair_timing``), whose result is the placed database. The
functional SDC cuts the paths from ``scan_en`` in the flow only, with its
reason written above the exception; sign-off holds ``scan_en`` at 0 by case
analysis instead, and the shift mode times it against its 3000 ps budget.

========================  ===========  ==========
Figure                    Before       After
========================  ===========  ==========
Setup WNS at SS (ps)      -318.7       +23.9
Setup TNS at SS (ps)      -17,703.5    0.0
Hold WNS, ideal clock     +27.4        +14.9
Cells, without taps       56,128       51,387
Utilization               54.1%        53.9%
========================  ===========  ==========

The repair left nine pins over the 320 ps slew limit (up to 349.8 ps), all on
write-data nets that reach eight SRAM ``wd_in`` pins down a channel. A hook
after the repair now runs slew and capacitance repair once more and legalizes;
the next run showed no slew or capacitance violator. Timing here is with ideal
clocks and estimated wires, since the clock tree is not built yet.
