Pitta-MPA documents
===================

Pitta-MPA is the meshlet replay assembler of a mesh-shading GPU. It replays the meshlets that a binning pass found visible and feeds their surviving triangles to four raster pipes.

* `Specification <specification.rst>`_ describes the design: its units, the partition pipeline, the credit and context budgets, clocks, resets, scan, floorplan, power and respin readiness.
* `Pitta-MPA interface <interface.rst>`_ gives everything seen at the ports and in the configuration registers. Verification is written from it.
* `Protocol models <protocol_models.rst>`_ describes the Murphi models of the raster credit loop and the fill handshake, and what they found.
* `Design review <design_review.rst>`_ lists the review findings, their fixes and the tests that cover them.
* `Pitta-MPA integration <integration.rst>`_ is for the team that places the block in a cluster: outline, pins, clocks, resets, power, views and constraints, the respin and the spares.
