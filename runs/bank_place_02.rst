bank_place_02: bank placed after the input-stage fix
====================================================

=========  ================  ===============
Mode       bank_place_01     bank_place_02
=========  ================  ===============
func WNS   -57.3 ps          +36.5 ps
func TNS   -227.6 ps         0
shift WNS  +298 ps           +401.5 ps
=========  ================  ===============

The worst endpoints are now ``upd_ready`` (+36.5 ps), ``skid_valid`` (+36.9
ps) and ``b0_valid`` (+39.6 ps), all from ``upd_id`` through admission, then
``u_seq.tag_line`` and the data macros' write address from ``fill_mshr``
(+53.7 and +53.9 ps). The placed bank is 51% utilized against the 54% target,

``rpl_ready`` is now fed from flops through a 32-bit compare and reaches the
bank pin at about 568 ps against its 750 ps allowance. The top was not placed
again with this bank, so the PUB paths that read ``rpl_ready`` are not timed
yet. Hold with ideal clocks reads -8.4 ps worst, which the tree stage
repairs; that stage was not run on this RTL.
