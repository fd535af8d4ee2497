crossings-01: reset bypass seen as a raw reset path
====================================================

A trial of the sign-off crossing check on the placed DEF of place-02 passed the Gray
pointer, handshake and FIFO entries and failed both reset entries::

    fail reset/rst_n: rst_n reaches g_bank[0].u_bank.g_fresh[0].u_cg_fresh.u_icg.ENA,
         which is no flip-flop ... and 1640 more
    fail reset/ring_rst_n: ring_rst_n to u_ring.fifo_cleared: stage 1 of 2 ...

The test-mode bypass in the reset synchronizer (``rst = test_mode ? !rst_n : stage2``) is
built by synthesis as one OA222 with a consensus term::

    Y = (!test_mode | rst_n) & (test_mode | stage2) & (rst_n | stage2)

Synthesis adds that term on purpose, because ``rst_n`` is an asynchronous input and the mux
must not pulse while ``test_mode`` is steady. With ``test_mode`` held at 0 the function is
``stage2``, but ``rst_n`` still reaches the gate through the third term, so a structural
search with case analysis finds the raw reset on every synchronously reset flop.

A trial synthesis of the bypass written as ``stage2 | (test_mode & !rst_n)`` gave one
OAI21 whose ``rst_n`` input is cut by ``test_mode = 0``. The fix belongs in the reset
synchronizer's RTL (that form, or an instantiated cell) and is still open. No clock tree,
routing or gate-level check was run.
