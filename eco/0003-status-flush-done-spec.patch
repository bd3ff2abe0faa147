diff --git a/doc/interface.rst b/doc/interface.rst
index 73c6c2e..82fc871 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -264,8 +264,8 @@ writes.
      - read, write 1 to clear
      - 0
      - ``[0]`` init walk after ``rst_n`` running, ``[1]`` flush running, ``[2]`` L2 credit error
-       (write 1 clears), ``[7:4]`` dropped-store flag of each bank (write 1 clears),
-       ``[9+2b:8+2b]`` state of bank ``b``
+       (write 1 clears), ``[3]`` flush done (write 1 clears), ``[7:4]`` dropped-store flag of each
+       bank (write 1 clears), ``[9+2b:8+2b]`` state of bank ``b``
 
 Bank states
 -----------
@@ -327,6 +327,14 @@ A flush written during the init walk after ``rst_n`` ends at once, because every
 store can have been accepted since the reset. ``FLUSH`` reads 0 at the next read, and the ready
 outputs rise at the end of the walk as usual.
 
+The flush done flag (``STATUS[3]``) is set at the edge at which a flush ends and ``FLUSH[0]``
+falls. Software that did not start the flush, or reads ``STATUS`` only after the flush has ended,
+can thus tell that a flush ran to its end since it last looked. Every flush started by writing 1
+to ``FLUSH`` sets the flag, including one written during the init walk. The flag stays set until
+1 is written to ``STATUS[3]``, and a flush that ends at the edge at which the clear is taken
+leaves it set. The flag is 0 after ``rst_n``, and a flush cut by ``rst_n`` does not set it.
+``reg_rst_n`` alone leaves it as it is.
+
 Resets
 ------
 
@@ -387,9 +395,13 @@ Requests that meet
        when ``FLUSH`` reads 0
    * - ``FLUSH`` write while a bank drains
      - the flush ends only after the drain
+   * - ``FLUSH`` written while a flush runs
+     - the flush goes on and ends once, which sets ``STATUS[3]``
    * - ``FLUSH`` written during the init walk
-     - the flush ends at once and ``FLUSH`` reads 0 at the next read, while the walk finishes and
-       ready rises as usual
+     - the flush ends at once, and ``FLUSH`` reads 0 and ``STATUS[3]`` reads 1 at the next read,
+       while the walk finishes and ready rises as usual
+   * - flush end and a clear of ``STATUS[3]`` at the same edge
+     - the flag stays set
    * - ``BANK_DISABLE`` written during the init walk
      - the walk finishes, ready rises as usual, and the bank then drains and goes off
    * - ``FLUSH`` write and a store for a walking bank still at the hub
@@ -416,6 +428,10 @@ Requests that meet
      - the later response waits behind the earlier one, even if it could leave on time
    * - unmapped register address
      - reads 0, write ignored, acknowledged
+   * - ``rst_n`` while a flush runs
+     - the flush is cut, and ``STATUS[3]`` is 0 after the reset and is not set by the cut flush
+   * - ``reg_rst_n`` while a flush runs
+     - the flush goes on and sets ``STATUS[3]`` when it ends, and a set flag stays set
    * - register access during ``rst_n``
      - acknowledged and carried out after the reset
    * - register access cut by ``reg_rst_n``
