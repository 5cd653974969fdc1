Release 1.4's ECO
=================

These are the patches and sign-off configurations of release 1.4's metal-only
change, ``CTRL.NO_BLOCK`` on release 1.3's routed database, as release 1.4.1
(commit d7ad104) ran them. They run at that commit, where the patches stand in
``eco/`` and the configurations in ``signoff/``: ``make signoff`` there applies
them to a copy of the sources and rebuilds release 1.4's layout. The head has
the change in its sources and a new layout, so neither the build nor CI reads
this folder, and the ECO stages (``eco.mk``) take only patches placed directly
in ``eco/``. The record of the change is ``runs/eco_no_block.rst``.
