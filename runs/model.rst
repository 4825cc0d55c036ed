Murphi model runs
=================

Two models are checked with Rumur 2025.02.02 (Debian package ``rumur``), with the generated C compiled by
``cc -O2 -mcx16``. ``make model`` runs both on two threads. The cut-down runs at other depths were made by
hand from the pipeline model, by setting ``REQ_DEPTH`` and restricting the command kinds in the rule's
guard, and ran on one thread. The pipeline model follows the scheduler, queues and return port of the RTL
as built. The register port model follows the RTL's front end and access engine.

Results
-------

====================  ============================  ==========  ===========  ======  ========
model                 configuration                 states      rules fired  time    verdict
====================  ============================  ==========  ===========  ======  ========
``lmu_pipeline``      ``REQ_DEPTH`` 2, all kinds    5,202,906   82,154,252   129 s   no error
``lmu_pipeline``      ``REQ_DEPTH`` 3, 4 kinds      512,830     4,693,376    18 s    no error
``lmu_pipeline``      ``REQ_DEPTH`` 4, 4 kinds      1,074,454   9,751,736    32 s    no error
``lmu_pipeline``      ``REQ_DEPTH`` 6, 4 kinds      4,890,078   43,668,216   150 s   no error
``lmu_regport``       2 pulses of each reset        88,033      317,473      1 s     no error
====================  ============================  ==========  ===========  ======  ========

The pipeline model checks that no request queue, return queue or skid overflows, that the scheduler's count
equals the request queues' occupancy, that returns enter the read return register in acceptance order with
the data of every write accepted before them, that every read returns once, that the pipeline never stops
for more than eight cycles with ``rd_ready`` high and work open, and that a read accepted at least
``REQ_DEPTH`` + 1 cycles after the last stall, with no stall before its return, returns after exactly
6 + passes - 1 cycles. It has two lanes and three bank words (two in bank 0, one in bank 1), and six command
kinds: private read and write, a two-pass vector read, a two-pass vector write on one word, a merged vector
read and a read with mask zero. One read at a time is watched for data, order and latency, which keeps the
other returns free of data.

At ``REQ_DEPTH`` 3 the full model passed 8.4 million states in four minutes with a queue of 3.8 million
still open, so it was stopped and cut down to four kinds (no private write, merged read or masked read). The
cut-down runs at 3, 4 and 6 (the depth of the design) check flow control and the latency bound but see
fewer data patterns.

The register port model checks that every acknowledged request was performed exactly once, that an
acknowledge never reaches the register side without an open, performed request, that an acknowledged
read's ``read_hold`` holds one whole word, that every acknowledge reaching the register side belongs to the
request that is open (each access carries an identifier, three in all), that no request or acknowledge level
arrives in a state that does not expect it, that ``reg_ack`` is low in register reset, and that the master
can always return to idle. Each reset pulses at most twice, at any point, and a core reset may also fall
inside the done edge (leaving ``read_hold`` mixed) or inside the edge that ends ``DONE``. In the latter,
``ack_taken`` settles at 0 or at 1 in one step, before the acknowledge level can sample it, which is the
model's form of the full ``clk`` cycle that the flop has to settle.

Counterexamples
---------------

Each variant below is the model with one choice changed, run to show that the checks catch the failure and
to size what was kept. Each trace is written up as a bench case, the acknowledge at the done edge as the
netlist simulation of the register port under a core reset (``make check-reset-race``).

===================================  ===========================  ===========================================
variant                              check that fails             trace
===================================  ===========================  ===========================================
skid of 2                            skid overflow                four reads back to back, ``rd_ready`` low
return queue of 1                    return queue overflow        read, three idle cycles, two reads,
                                                                  ``rd_ready`` low
latency from ``REQ_DEPTH`` cycles    exact latency missed         read accepted ``REQ_DEPTH`` cycles
after the stall (at 2, 3, 4, 6)                                   after the last stall waits for the drain
core reset clears the acknowledge    acknowledge dropped while    ``rst_n`` while ``reg_ack`` is high
                                     the request is up
abandoned access acknowledged        acknowledge without a        ``reg_rst_n`` while a context access is
                                     request                      on the quad's bus
register side released before the    acknowledge without a        ``reg_rst_n`` pulse while ``reg_ack`` is
core side takes the reset                                         high
context write takes its fields       access performed twice       context write waiting for the command
when sent (RTL as first written)                                  register, ``reg_rst_n``, then a pattern
                                                                  write in the first cycle after
acknowledge at the done edge         read acknowledged with a     pattern read, ``rst_n`` inside the done
(release 1.3)                        mixed read_hold              edge, acknowledge
acknowledge level set from           request completed on an      pattern read, ``rst_n`` at the edge that
``DONE`` (release 1.3.1), with a     earlier access's             ends ``DONE``, the runt reaches
runt that ``reg_clk`` can take       acknowledge                  ``reg_clk``, the level settles at 0, the
before the level settles                                          next request, the read performed again
                                                                  and acknowledged
===================================  ===========================  ===========================================

The last row was a disagreement with the RTL as first written. Its access engine read the holding
registers while a context write waited for the command register. After a register reset the front end
takes the next request into the same holding registers, so the abandoned write was sent with the new
request's address and data, and the new request was then performed again. The RTL now captures the
request in ``clk`` registers when the access starts, and the model does the same and passes. The tool's
lines, with the fields taken when sent and then with the capture at the start::

    Assertion failed: mut2_fields_at_send.m:46.3-51: access performed twice
    Rule "engine sends the context access" fired.
    Rule "context access returns" fired.
    Rule "core side leaves register reset" fired.
    Rule "engine starts an access" fired.
    Rule "engine performs a pattern access" fired.
            3766 states, 10236 rules fired in 0s.

    Status:
            No error found.
            18831 states, 56373 rules fired in 1s.

The acknowledge at the done edge, as in release 1.3, against the model with the state ``DONE``::

    Assertion failed: ack_at_done_edge.m:182.5-85: read acknowledged with a mixed read_hold
    Rule "master raises reg_req", context: false, write: false fired.
    Rule "front end takes the request" fired.
    Rule "request reaches clk" fired.
    Rule "engine starts an access" fired.
    Rule "engine reads the pattern table" fired.
    Rule "rst_n falls inside the done edge" fired.
    Rule "acknowledge reaches reg_clk" fired.
            1 error(s) found.
            438 states, 844 rules fired in 0s.

    Status:
            No error found.
            88033 states, 317473 rules fired in 1s.

Release 1.3.1's acknowledge level, set from ``DONE``, with a runt rule: after a core reset at the edge that
ends ``DONE`` the register side may take a 1 before the level settles. The master here sees every level of
``reg_ack`` for a ``reg_clk`` cycle, as in the netlist check ``make check-reset-settle``, and only the
identifier check is left among the handshake checks, because the others fire earlier on the same path::

    Assertion failed: runt_clocked_master_id_check.m:197.5-85: request completed on an earlier access's acknowledge
    Rule "rst_n falls at the edge that ends DONE" fired.
    Rule "acknowledge reaches reg_clk" fired.
    Rule "master lowers reg_req" fired.
    Rule "ack_level settles", settled: false fired.
    Rule "acknowledge reaches reg_clk" fired.
    Rule "master sees reg_ack low" fired.
    Rule "master raises reg_req", context: false, write: false fired.
    Rule "rst_n released" fired.
    Rule "engine starts an access" fired.
    Rule "engine reads the pattern table" fired.
    Rule "engine performs a pattern access" fired.
    Rule "engine acknowledges" fired.
    Rule "acknowledge reaches reg_clk" fired.
            1 error(s) found.
            18423 states, 55358 rules fired in 0s.

With all checks on and a master of any reaction time, the same variant fails at once with "acknowledge
dropped while the request is up" (1,646 states). With the undecided level settling before ``reg_clk`` can
take it, it passes (90,977 states), so the failure comes from the runt alone. The variant is not kept in the
repository.

What the models leave out
-------------------------

The pipeline model has two lanes instead of sixteen, so the butterfly is reduced to the conflict and merge
outcomes of one pair. It has no core reset, no register port and no clock gating. The register port model
has no data values, only whether ``read_hold`` holds one whole word. It treats the two synchronizers and the reset synchronizers as messages with
unbounded delay, and encodes two timing facts as orderings: the core side takes a register reset, and the
request level that the reset cuts, before the register side leaves reset (four ``clk`` edges against two
``reg_clk`` edges), and the core side leaves the register reset only after the cut request level has
arrived.
