=========================================
Acquisition image specification
=========================================

The acquisition image runs on the LFE5U-85F (speed grade 8, CABGA756) of a
four-channel 500 MS/s oscilloscope. Each channel's ADC sends eight sample bits
on eight LVDS lanes at 500 Mb/s with a 250 MHz DDR data clock. The capture
unit trains the lanes, gears them down to four samples per 125 MHz capture
clock, and passes them through an elastic buffer into the 62.5 MHz trigger
domain, eight samples per clock. From there on every sample has a 64-bit
global sample index.

In the trigger domain each channel has a trigger chain that recovers an
8b/10b link of 1 to 125 Mb/s from the samples and fires on a pattern of up
to 16 symbols, on code or disparity errors, on an edge or on a level. The
chains decide a fixed 30 clocks after a block enters them, and every trigger
is released exactly ``L = 256`` samples after its trigger time, so the
trigger latency is the same whole number of samples on every channel, at
every rate and after every power-up. A combiner picks the earliest released
trigger of the enabled channels. The raw codes of every channel go into a
ring of 64K samples, written through a delay of ``L`` samples or more so that
a record of up to 64K samples is exact at any pre-trigger depth.

Triggered records drain as segments into 64 MB of SDR SDRAM and are read by
the host over gigabit Ethernet, which also carries the register bus. The
configuration flash holds a golden image beside the shipped one, and the
flash writer refuses the golden region.

Every change that reaches a chain takes effect at a sample index that the
trigger domain chooses, and is written with that index into the event list.
The registers, the event list, the host protocol and the segment header are
in the interface document.
The bit-exact C++ model takes the same event list and the same samples, so
the RTL and the model agree exactly, although the clock crossings that carry
a setting land in a clock that varies from run to run.

.. contents::
   :local:
   :depth: 1

.. include:: spec/trigger_chain.rst

.. include:: spec/capture.rst

.. include:: spec/clocks.rst

.. include:: spec/segments.rst

.. include:: spec/jtag_debug.rst

.. include:: spec/sdram.rst

.. include:: spec/ethernet.rst

.. include:: spec/flash.rst

.. include:: spec/mdio.rst
