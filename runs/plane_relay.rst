.. ===========================================================================
.. plane_relay.rst : relay stage on the plane constants
.. ===========================================================================

================================
Run A2: Relay of Plane Constants
================================

A register stage was added between the plane registers and the mapper, so
that the placer could put it midway. The top placed at +40.7 ps.

The result was void. The relay was declared 256 bits wide for the 352 bits
of ALIGN, STEREO and INVZ, so the upper 96 bits, all of INVZ among them,
read as 0. Synthesis then removed the mapper's multipliers, which is why
the timing improved. The testbench failed all ten runs on that commit: the
first crossing at road 0 came out with a wrong fit, no word came at any
other road, and RANGE_DROPS never counted. The lint run that had been made
on the change suppressed width warnings.

The width was corrected to 44 bits a plane in the next commit, and the
lint of the top is now run with width warnings shown. Run A3 is the first
valid placement with the relay.
