Release 1.1 patches
===================

``model.patch`` brings the reference model, and ``murphi.patch`` the Murphi models and their note,
to release 1.1, in which a resent segment is checked against its connection's ``enable`` and
``CONTROL.tx_enable`` and ``VERSION`` reads revision 0x02. The files in the repository stay those
of release 1.0.1, and make applies both patches with ``patch -p1`` to a copy of the repository.
