diff -ruN a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -321,8 +321,9 @@
      - ``FILL``
      - read
      - 0
-     - bits [8:0]: nodes given out in the active bank, 0 to 511. Bits [31:9]
-       read 0.
+     - bits [8:0]: nodes given out in the active bank, 0 to 511. Bit 31,
+       ``NEARLY_FULL``: 1 while bits [8:6] are all 1 (448 nodes or more).
+       Bits [30:9] read 0.
 
 The held low word is 1 after a core reset, the low word of the counter's reset
 value. A read of ``SEQUENCE_LOW`` returns the counter's low word, not the held
@@ -367,6 +368,20 @@
 sampled once in ``clk`` while the access crosses, so a read returns the count
 of a cycle between the start of the access and ``apb_pready``.
 
+``FILL`` bit 31, ``NEARLY_FULL``, tells the controller that the active bank is
+close to freezing without a compare of the count: it reads 1 while the count in
+bits [8:0] is 448 or more, that is while bits [8:6] are all 1, and 0 otherwise.
+It is taken from the same count in the same read, so a read never returns a
+count of 448 or more with the bit at 0, or a lower count with it at 1. The bit
+rises with the count's step from 447 to 448, when the bank's 448th node is
+given out, and stays 1 while the count rises to 511 and while the bank waits for
+its puts to be linked. It falls in the cycle in which the bank freezes, when the
+count returns to 0, and stays 0 while puts wait for an empty bank (``STATUS``
+bit 31) and while the next bank gives out its first 447 nodes. A core reset
+clears it. A ``SEQUENCE_HIGH`` load is taken only while the active bank has
+given out no node, so the bit reads 0 before and after it. A write to ``FILL``
+completes with ``apb_pslverr`` high and changes nothing, bit 31 included.
+
 Scan ports
 ----------
 
