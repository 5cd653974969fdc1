Runs
====

The table has one row per flow run. WNS, TNS and hold are the worst setup
slack, the total negative slack and the worst hold slack in ps. Overflow is the
global route's overflow, DRC count the router's violations, and area the cell
area in um2. No run has been made yet.

A run that decided something, failed ones included, also has a record in this
folder, named in the last column. The record holds the failing paths or the
sign-off report's lines, the diagnosis, the fix that followed, and the figures
before and after.

+-----+------+---------------+-----+-----+------+----------+-----------+------+--------+
| Run | Date | Stage reached | WNS | TNS | Hold | Overflow | DRC count | Area | Record |
+=====+======+===============+=====+=====+======+==========+===========+======+========+
|     |      |               |     |     |      |          |           |      |        |
+-----+------+---------------+-----+-----+------+----------+-----------+------+--------+
