Update ordering models
======================

The ordering rules for host updates (interface specification, section Ordering rules) are checked
with two Murphi models before ``update_hazard`` is written. The message model covers the host, the
receiver FIFO, the hazard checker, the deferred queue, the walker and ``frame_sync`` as actors that
exchange messages. The pipeline model steps the apply pipeline of ``update_hazard`` one core cycle at
a time. Both run with ``make -C model model`` (Debian package ``rumur``, generated C compiled with
``-O2 -mcx16``, four threads). Neither runs in CI.

Properties
----------

Both models check the same properties. The first four are assertions or invariants, the last two are
liveness properties (from every reachable state a state that satisfies them can be reached).

================================ ==================================================================
Property                         Check
================================ ==================================================================
ownership                        no write lands in a layer from the cycle its root is read until
                                 the frame ends
order                            an update is applied only after every earlier update of its layer
data                             a widget field is never overwritten by an older update, and in
                                 the pipeline model a read-modify-write never writes back a field
                                 that changed after its read
no loss, no repeat               no update is applied twice, and the deferred count of each layer
                                 equals its entries in the queue
every update is applied          all updates can still be applied, whatever state was reached
every frame ends                 the current frame can still end, whatever state was reached
================================ ==================================================================

An unexpected message (a grant that the walker did not request, a frame start during a drain, a
message sent into a full mailbox) is an error in the message model. Overflow of the receiver FIFO,
the deferred queue or a pipeline stage is an error in both.

Message model
-------------

``model/murphi/update_messages.m`` has two layers, two widgets per layer, four updates, a receiver
FIFO of two and a deferred queue of three. Frame starts are unbounded. The walker may start at either
layer, skip a layer and end after any layer, which stands for ``LAYER_ENABLE`` and the visit limit.
Applied updates pass through an in-order write channel of two, so a grant can find a write in flight.
``host_busy`` reaches the host through a synchronizer that the model updates at least once per
update, because the synchronizer is faster than the six bytes of an update.

Pipeline model
--------------

``model/murphi/update_pipeline.m`` has two layers, three updates, a FIFO of two and a deferred queue
of three. Each layer owns one parameter word and one node half with two fields, written by four
operations.

=========== ===================================================================================
Operation   Path
=========== ===================================================================================
PARAM       decision, then parameter write in the next cycle
NODE_A      decision, read in a free node cycle, correct and merge, write in a free node cycle
NODE_B      as NODE_A, into the other field
NODE_INIT   the same stages without the read, writing both fields
=========== ===================================================================================

The walker reads the node memory in the first cycle of each visit and leaves the second free. It
reads a layer's root in the cycle in which it sees the grant. The deferred SRAM has one port, and
a drained entry reaches the decision stage one cycle after its read.

Decisions
---------

The rules leave the following open, and the models fix them as stated. The RTL must follow them.

* Frame control learns of the end of a walk through the hazard checker, so the last walked layer is
  marked drawn before the frame can end.
* ``host_busy`` for the deferred queue is a level. The level must leave room for every update that can
  be past the busy check and not yet in the queue: the update being received, the entries of the
  host-to-core FIFO and the update in the decision stage. With the level of 248 in the interface
  specification these must total at most 8.
* The grant for layer L is given no earlier than the cycle after L was marked walking, and only when
  no update of L is in the parameter write or node stages.
* The decision stage holds a node update while another node update is in the read, merge or write
  stage. The FIFO head and the drain wait behind it. A node update then occupies the node stages for
  3 to 4 cycles, so a drain of 256 node updates takes about 1,030 core cycles (9 us).
* On the deferred SRAM an append goes ahead of a drain read. In the decision stage a drained entry
  goes ahead of the FIFO head.
* A drained entry is always applied and decrements its layer's count in the decision stage.
* ``NODE_INIT_LO`` and ``NODE_INIT_HI`` pass through the node stages without reading, so they keep
  their order with read-modify-writes of the same half.

Results
-------

========== ============================ ========= =========== ======== ========
Model      Size                         States    Rules fired Time     Result
========== ============================ ========= =========== ======== ========
message    2 layers, 4 updates          2,363,485 9,406,667   27 s     no error
pipeline   2 layers, 3 updates          469,661   1,511,006   31 s     no error
pipeline   2 layers, 4 updates          4,174,163 13,442,410  285 s    no error
========== ============================ ========= =========== ======== ========

Times are wall-clock with four threads, liveness included. The pipeline model with four updates was
run once by hand. ``make model`` runs it with three, because four comes too close to the five-minute
limit.

What the models leave out
-------------------------

* Contents of the records, SEC-DED correction and refused read-modify-writes (a refused update is
  treated as applied).
* String writes and the port of the string SRAM, which ``param_fetch`` also reads. A string write is
  treated like a parameter write.
* The clock crossing of the host-to-core FIFO, the receiver's byte assembly and all resets.
* The overrun count, which the message model keeps as a flag and the pipeline model leaves out.
* More than one node and parameter word per layer, and the high node half, which behaves like the low
  one.
* The tree itself. A visit is abstract, and a walk of a layer is any number of visits.

Counterexamples
---------------

Each counterexample below led to a rule in the list of decisions. The test case replays it in the
testbench.

**Walk end behind a frame start (message model).** The walker ended the walk of layer 0 and frame
control ended the frame at once. A held ``frame_sync`` started the next frame, the drain found the
queue empty and the walker requested layer 0 again while the hazard checker had not yet taken the
walk end. The request overwrote the walk end, and layer 0 would have been marked drawn in the new
frame before it was walked. Fix: the walk end reaches frame control through the hazard checker.
Test case: with layers 0 and 1 enabled and the queue empty, raise ``frame_sync`` during the walk so
that a frame start is held. After FRAME_END, send a PARAM update to layer 1 so that it reaches the
core during the first 16 core cycles of the next frame. It must be applied before layer 1 is walked
in that frame, and that frame's records of layer 1 must show it.

**Deferred queue overflow (message model, level raised to 2 of 3).** Two updates sat in the FIFO when
a frame started, and the decision stage appended both during the drain before the drain read any.
Meanwhile the host sent a third while the level was below 2 and started a fourth on a ``host_busy``
that had not yet followed the level, so four appends met a queue of three. Fix: the busy level rule
above. Test case: after a walk, withhold ``frame_sync`` and send updates to a drawn layer back to back,
pausing only for ``host_busy``. ``QUEUE_LEVEL`` must never exceed 256, ``STATUS.QUEUE_FULL`` must stay
0, and after the next ``frame_sync`` every update must be applied in order.

**Grant beside a decision (pipeline model).** The queue was empty when a frame started, so the drain
ended in one cycle and the walker requested layer 0. In the same cycle a ``NODE_INIT_LO`` update of
layer 0 was in the decision stage and saw the layer still pending. The grant came from the stages
after the decision, which were empty, so the walker read the root in the next cycle and the init
write landed two cycles later in the layer being walked (a PARAM update lands in the cycle of the
root read). The same happens to a node update of layer
L+1 decided in the cycle in which the request for L+1 is marked. Fix: grant one cycle after marking.
Test case: a node update of layer L+1 (``NODE_INIT_LO`` and ``NODE_LO_A`` in turn) whose byte 5 is
taken at each core cycle from 8 cycles before to 8 cycles after the walker's request for L+1 (the
bench shifts the host's start in steps of one core cycle), for L
from 0 to 6, and the same for layer 0 right after a frame start with an empty queue. Every record of
the layer in that frame must come either from the node before the update or from the node after it,
and the update must be seen no later than the next frame.

**Lost field after the drain (pipeline model, without the interlock).** A ``NODE_LO_A`` update of
layer 0 was deferred while the layer was drawn and applied by the next drain. A ``NODE_LO_B`` update
of the same node reached the decision stage one cycle later, just after the drain ended, and was
applied at once. It read the half before the first write and wrote back the old bits 31:0, so the
``NODE_LO_A`` change was lost. Two such updates drained back to back fail the same way. Fix: the node
interlock. Test case: defer ``NODE_LO_A`` of node N (new ``type`` and ``visible``) during a walk,
then time ``NODE_LO_B`` of node N (new ``dy``) so that it reaches the core from 4 cycles before to 8
cycles after the drain ends. As a second case, defer both and let them drain back to back. In the
frame after both are applied, the records of node N must show the new type, visibility and ``dy``.
