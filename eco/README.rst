.. ==========================================================================
.. README.rst : engineering changes of earlier releases
.. ==========================================================================

===================
Engineering changes
===================

The scripts and patches of the engineering changes that earlier releases
applied to a routed layout are kept here. Every release from 1.4 on is
built again from RTL, so none of them is part of the build or of
continuous integration on main. Each runs only at the commit given below,
from the place that its make file and configurations name there (``eco/``,
``designs/`` and ``signoff/`` at that commit).

===========  =======  =======  ===========================================
Folder       Release  Commit   Change
===========  =======  =======  ===========================================
release_1_1  1.1      927899e  functional ECO of the routed top of release
                               1.0 (STATUS bit RESET_SEEN)
release_1_3  1.3      1cfb945  metal-only ECO of the released top (the
                               clock-loss flag held at 0 in scan mode)
release_1_8  1.8      c25091d  one spare input of ``blw_top`` tied to
                               another tie net of its island after
                               detailed routing, in the route stage
===========  =======  =======  ===========================================
