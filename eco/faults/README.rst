ECO faults
==========

Each patch is one deliberate fault in the ECO's patched RTL under
``build/eco/src``, written against the project root. The ECO's sign-off
configuration plants each in a copy of the project and its build, after
``make eco-src``, and its bench must fail on that copy.
