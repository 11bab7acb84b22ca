Barletta-RSE documents
======================

Barletta-RSE is the receive GID steering engine of the container RoCE NIC, built on ASAP7 as eight hardened lookup shards under one top. Its documents are these:

- Barletta-RSE specification: the design, its pipeline, the shard's table rules, memories, clocks, resets, test, floorplan, power grid and budgets, with the derivations of its main sizes and margins.
- Barletta-RSE interface: everything seen at the ports and registers of the top and of the shard, with the outcome wherever requests meet.
- Hash matrices: the rows of the select hash and the bucket hashes.
- Barletta-RSE protocol models: the models of the shard's relocation, retry and reload rules, and what they leave out.
- Barletta-RSE integration notes: clocks, resets, hand-off views, port budgets, test, power and the obligations of the parser, the consumer and software.
- Barletta-RSE design review: the faults found in the plan before design work, with their fixes and the tests that cover them.
- Barletta-RSE releases: the notes of releases 1.0 and 1.1, with the sign-off verdicts of each release and what is open.
