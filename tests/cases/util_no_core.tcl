# Core area lost from the database
# Expect: util: bfe_slice has no core area
set block [ord::get_db_block]
set empty [odb::Rect]
$empty init 0 0 0 0
$block setCoreArea $empty
