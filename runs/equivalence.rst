Equivalence of the placed netlist
=================================

The check compares the netlist written from the placed layout, with the
scan chains stitched, against the RTL. Both lose the scan outputs,
``scan_en`` is held at 0, the memories are compared at their pins, and the
inner stages of synthesis guide the search.

The first job, on an early checkout, gave no answer. The RTL's reference
showed reads past the end of two arrays in the demapper (lines 177 and 208
of its RTL at the time), where simulation gives x and a netlist any value. The job asked the netlist to agree with
every value of such an x, which no netlist can, and the points that
differed were the bits of ``s10_llr_q``, which load from those reads.
Naming both resets and holding them for 8 cycles did not help either.

=========================================  ===========  ===================
Job                                        Time         Result
=========================================  ===========  ===================
x of the RTL must be matched in full       275 s        no answer
the same, resets held for 8 cycles         1,405 s      no answer, budget
x of the RTL taken as any value            9 s          equivalent
committed job, after the RTL fix           8 s          equivalent
=========================================  ===========  ===================

The RTL of run 5 no longer has these reads. The committed job keeps the strict reading of x, so that a
new read past an array's end fails the check rather than passing unseen,
and needs no reset. Its budget is 600 s.

The check claims less than a register-by-register proof: registers are
matched by behaviour, since synthesis removes unread and constant ones, and
glitches on clocks and resets are not looked for. Shift mode is not
compared. The floorplan check traces every chain from its input to its
output, and shifting through them is left to a simulation of its own.
