===================================
r04: first clock tree, scan enable
===================================

The first clock-tree run took the r03 placement, swapped its flops for scan flops and
stitched the 17 chains after placement, and then built the tree. Timing repair after the
tree stopped on the scan enable::

    [INFO RSZ-0094] Found 9047 endpoints with setup violations.
    worst slack max -61344.0
    [INFO RSZ-0046] Found 7652 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 10471 hold buffers.

Two causes showed in the paths. The scan enable drove every SE pin straight from its port,
about 9,000 loads on one net, because the port had no buffer of its own and the repair
that ran before the chains existed never saw the net. And the flow constraints gave the
scan enable an input delay on the ring clock as well, so the bound between the clocks
(one pixel period) applied from that delay to every pixel-domain SE pin.

The fixes went into the flow together: scan replacement now runs before placement and
stitching right after global placement, every port gets a buffer (``buffer_ports``), and
repair runs after both, so the enable is buffered with the rest. The scan enable is
budgeted on the pixel clock only. Hold repair after the tree uses a margin of 10 ps
instead of 20, since most of the 7,652 hold endpoints are the chain hops from one flop's
QN to the next SI, and the routed stage repairs hold again on global-route parasitics.
The next full run shows whether these hold.
