--- a/murphi/shard_pipeline.m
+++ b/murphi/shard_pipeline.m
@@ -22,7 +22,7 @@
   Entry     : 0..3;
   RowId     : 0..2;
 
-  Kind   : enum { LOOKUP, INSERT, DELETE };
+  Kind   : enum { LOOKUP, INSERT, DELETE, PEEK };
   Status : enum { HIT, MISS, INSERTED, REPLACED, KEY_EXISTS, DELETED, FULL };
   Target : enum { NO_TARGET, NEW_INDEX, VICTIM };
 
@@ -265,6 +265,14 @@
       outcome.status := MISS;
     end;
 
+  case PEEK:
+    if found then
+      outcome.status := HIT;
+      outcome.handle := ghost_buckets[bucket][hit].index;
+    else
+      outcome.status := MISS;
+    end;
+
   case INSERT:
     free := false;
     any := false;
@@ -319,6 +327,22 @@
   end;
 end;
 
+-- Bucket rows equal in their valid ways
+function RowsEqual(first : BucketRow; second : BucketRow) : boolean;
+begin
+  for way : WayIndex do
+    if first[way].valid != second[way].valid then
+      return false;
+    end;
+    if first[way].valid
+       & (first[way].signature != second[way].signature
+          | first[way].index != second[way].index) then
+      return false;
+    end;
+  end;
+  return true;
+end;
+
 -- S1: signature compares, rows to read, target, victim
 procedure MakePlan(var stage : Stage; sizes : Sizes; tops : Tops);
 var
@@ -470,6 +494,11 @@
       outcome.status := HIT;
       Touch(state, hit);
       result.write_recency := true;
+    case PEEK:
+      -- Write back the recency row as read, as the design does with its
+      -- miss row.
+      outcome.status := HIT;
+      result.write_recency := true;
     case INSERT:
       outcome.status := KEY_EXISTS;
       Touch(state, hit);
@@ -538,6 +567,18 @@
       "evicted key differs";
   end;
 
+  -- Check that a peek writes back the rows that it read. The issue rule on
+  -- the bucket keeps every other write off this bucket until this
+  -- write-back, so the tables must still hold the same rows.
+  if stage.request.kind = PEEK then
+    assert state = stage.recency & state = recency[bucket]
+      "peek changed the recency row";
+    assert RowsEqual(row, stage.row) & RowsEqual(row, buckets[bucket])
+      "peek changed the bucket row";
+    assert !result.write_bucket & !result.key_write & !result.push
+      "peek writes a table";
+  end;
+
   result.row := row;
   result.recency := state;
   result.status := outcome.status;
@@ -558,7 +599,8 @@
 
   -- insert one slot behind an insert or a delete
   if old_stage2.valid & request.kind = INSERT
-     & old_stage2.request.kind != LOOKUP then
+     & (old_stage2.request.kind = INSERT
+        | old_stage2.request.kind = DELETE) then
     return false;
   end;
 
@@ -877,5 +919,15 @@
 invariant "tables match the reference when idle"
   Idle() -> TablesMatch();
 
+-- A following operation on the same bucket takes the whole write-back row,
+-- whatever the write flags, so a row that is not written must already be
+-- in the tables.
+invariant "forward agrees with the tables"
+  write_back.valid
+  -> ((write_back.write_bucket
+       | RowsEqual(buckets[write_back.bucket], write_back.row))
+      & (write_back.write_recency
+         | recency[write_back.bucket] = write_back.recency));
+
 liveness "pipeline drains"
   Idle();
